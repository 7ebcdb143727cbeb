# Equivalence of the final netlist
#   make equiv [XCT_BUILD=DIR] [XCT_EQ_NETLIST=FILE] [XCT_EQ_DIR=DIR]
# eqcheck proves the layout's last netlist equal to the RTL; exits non-zero unless eqcheck exits 0.
# Included by tools/tools.mk; XCT_BUILD, XCT_RES, XCT_DESIGN, XCT_SRC, XCT_SDC_SRC come from flow/flow.mk.

XCT_EQ_NETLIST ?= $(XCT_BUILD)/eco.v
XCT_EQ_DIR     ?= $(XCT_BUILD)/equiv
XCT_EQ_THREADS ?= 4
XCT_EQ_WALL    ?= 1800
XCT_EQ_CLOCKS  ?= core_clk,apb_clk
XCT_EQ_TOP     ?= upwind_xct

# liberty: SS cells of the three Vts (the layout repair uses SLVT), macros last
XCT_EQ_VTS  = L R SL
XCT_EQ_LIBS = $(foreach vt,$(XCT_EQ_VTS),$(addprefix $(XCT_PLATFORM_DIR)/lib/NLDM/,\
	asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz)) \
	$(foreach m,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(XCT_PLATFORM_DIR)/lib/NLDM/$(m).lib)

.PHONY: equiv
equiv:
	@test -f $(XCT_EQ_NETLIST) || { echo "[equiv] no netlist $(XCT_EQ_NETLIST): run make eco first"; exit 1; }
	@mkdir -p $(XCT_EQ_DIR)/in/lib
	@set -euo pipefail; work=$$(realpath $(XCT_EQ_DIR)); start=$$(date +%s); \
	echo "[equiv] work folder $$work, netlist $(XCT_EQ_NETLIST)"; \
	echo "[equiv] liberty copies"; libs=""; \
	for l in $(XCT_EQ_LIBS); do b=$$(basename $$l .gz); \
	  case $$l in *.gz) gzip -dc $$l > $$work/in/lib/$$b ;; *) cp $$l $$work/in/lib/$$b ;; esac; libs="$$libs $$work/in/lib/$$b"; done; \
	echo "[equiv] synthesis with stages and hints (gatesyn)"; \
	$(GATESYN) $(XCT_ROOT)/tools/synth.tcl design=$(XCT_DESIGN) root=$(XCT_SRC) out=$$work/in/syn sdc=$(XCT_SDC_SRC) \
	  platform=$(XCT_PLATFORM_DIR) threads=$(XCT_EQ_THREADS) effort=$(XCT_SYNTH_EFFORT) gate_bits=$(XCT_GATE_BITS) hints=$$work/in/syn/hints \
	  > $$work/synth.log 2>&1 || { echo "[equiv] synthesis failed: $$work/synth.log"; exit 1; }; \
	if cmp -s $$work/in/syn/synth.v $(XCT_BUILD)/synth.v; then echo "[equiv] hints match the layout's synthesis netlist"; \
	else echo "[equiv] WARNING: the layout's $(XCT_BUILD)/synth.v differs from this synthesis: hints may not fit"; fi; \
	echo "[equiv] reference from the RTL (gatesyn ref)"; \
	$(GATESYN) ref --top $(XCT_EQ_TOP) $$(for l in $$libs; do printf -- '--lib %s ' $$l; done) \
	  --remove-port scan_out --findings $$work/in/ref.findings --threads $(XCT_EQ_THREADS) -o $$work/in/ref.v \
	  $(addprefix $(XCT_SRC)/,$(XCT_RTL)) > $$work/ref.log 2>&1 || { echo "[equiv] reference failed: $$work/ref.log"; exit 1; }; \
	echo "[equiv] findings: $$(cut -d' ' -f1 $$work/in/ref.findings | sort | uniq -c | tr '\n' ' ')"; \
	echo "[equiv] netlist copy and job file"; \
	python3 $(XCT_ROOT)/tools/equiv_job.py --netlist $(XCT_EQ_NETLIST) --work $$work --top $(XCT_EQ_TOP) \
	  --clocks $(XCT_EQ_CLOCKS) --libs $$libs --hints $$work/in/syn/hints --drop-port scan_out --const scan_en=0 \
	  --threads $(XCT_EQ_THREADS) --wall $(XCT_EQ_WALL); \
	echo "[equiv] eqcheck (threads $(XCT_EQ_THREADS), wall budget $(XCT_EQ_WALL) s)"; \
	rc=0; (cd $$work && $(call xct_eqcheck,job.yaml)) > $$work/eqcheck.out 2>&1 || rc=$$?; \
	tail -n 20 $$work/eqcheck.out; \
	echo "[equiv] eqcheck exit $$rc after $$(( $$(date +%s) - start )) s"; \
	if [ $$rc = 0 ]; then echo "[equiv] PASS: $(XCT_EQ_NETLIST) equals the RTL"; else echo "[equiv] FAIL (exit $$rc)"; exit 1; fi
