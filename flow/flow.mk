# flow/flow.mk: UPWIND-XCT layout targets, included by the top Makefile.
#   make synth floorplan place cts route final     (each restarts from the stage whose inputs changed)
#   make outline     reports the core that synthesis asks for at XCT_UTIL (63 %) utilisation
#   XCT_KEEP_NETLIST=1 keeps build/upwind_xct/synth.v while the RTL is being edited
#   make flow-check  floorplan/scan check of the placed design; make clock-report after cts or route
# Content, not dates: flow/stage.sh hashes each stage's input files and settings.
XCT_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(XCT_ROOT)/tools/tools.mk

XCT_DESIGN ?= $(XCT_ROOT)/design.json
XCT_SRC    ?= $(XCT_ROOT)
XCT_BUILD  ?= $(XCT_ROOT)/build/upwind_xct
XCT_WORK   ?= $(XCT_BUILD)/orfs
XCT_UTIL   ?= 63
XCT_STAMPS  = $(XCT_BUILD)/stamps
XCT_RES     = $(XCT_WORK)/results/asap7/upwind_xct/base
XCT_REP     = $(XCT_WORK)/reports/asap7/upwind_xct/base
XCT_SDC_SRC = $(XCT_ROOT)/constraints/upwind_xct.sdc
XCT_STAGE   = $(XCT_ROOT)/flow/stage.sh $(XCT_STAMPS)
XCT_CFG     = $(XCT_ROOT)/flow/config.mk $(XCT_ROOT)/flow/xct_geom.tcl $(XCT_ROOT)/tools/tools.mk

# core outline: fixed at the RTL freeze in flow/config.mk
XCT_CORE_W ?= 392.04
XCT_CORE_H ?= 261.36
export XCT_CORE_W XCT_CORE_H

XCT_RTL = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"]))' $(XCT_DESIGN) 2>/dev/null)
XCT_VARS = W=$(XCT_CORE_W) H=$(XCT_CORE_H) FENCES='$(XCT_FENCES)' LANE_REGIONS=$(XCT_LANE_REGIONS) DENSITY=$(PLACE_DENSITY) DONT_USE='$(XCT_DONT_USE_CELLS)'
XCT_FENCES ?= 0
# 1: at two lanes, each lane in a region of its own (north-east, south-east) with its staging banks
XCT_LANE_REGIONS ?= 0
export XCT_LANE_REGIONS
XCT_SRAM_HANG ?= 0
export XCT_SRAM_HANG
# tree trials of run 21, off by default: root gates copied into a grid of tiles ("3 3"),
# and bank gates that drive their flops without a buffer (1)
XCT_GATE_TILES ?=
XCT_LEAF_GATES ?= 0
export XCT_GATE_TILES XCT_LEAF_GATES
# threshold of the clock cells (L or SL); 1: bank gates folded under one gate level; 1: root gates at their sinks
XCT_CLOCK_VT ?= SL
XCT_FOLD_GATES ?= 0
XCT_GATE_AT_SINKS ?= 0
export XCT_CLOCK_VT XCT_FOLD_GATES XCT_GATE_AT_SINKS
PLACE_DENSITY ?= 0.70
export XCT_FENCES PLACE_DENSITY

XCT_SYNTH_EFFORT ?= medium
.PHONY: synth floorplan place cts route final eco views abstract outline flow-check flow-check-bad clock-report flow-clean

XCT_SELF = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

synth:
	@mkdir -p $(XCT_BUILD) $(XCT_RES)
	@if [ "$(XCT_KEEP_NETLIST)" = 1 ] && [ -f $(XCT_BUILD)/synth.v ]; then echo "[synth] XCT_KEEP_NETLIST=1: $(XCT_BUILD)/synth.v kept as it is"; else \
	$(XCT_STAGE) synth "$(XCT_BUILD)/synth.v" -- $(XCT_DESIGN) $(addprefix $(XCT_SRC)/,$(XCT_RTL)) \
	  $(XCT_ROOT)/tools/synth.tcl $(XCT_SDC_SRC) $(XCT_ROOT)/tools/tools.mk -- effort=$(XCT_SYNTH_EFFORT) gate_bits=$(XCT_GATE_BITS) -- $(XCT_SELF) xct-run-synth; fi
	@$(XCT_STAGE) synth_odb "$(XCT_RES)/1_synth.odb" -- $(XCT_BUILD)/synth.v $(XCT_SDC_SRC) $(XCT_CFG) -- $(XCT_VARS) -- \
	  $(XCT_SELF) xct-run-synth_odb
	@cat $(XCT_BUILD)/synth_units.txt

outline: synth
	@python3 $(XCT_ROOT)/flow/outline.py $(XCT_BUILD)/synth.v $(XCT_BUILD)/synth_cells.txt $(XCT_UTIL) > $(XCT_BUILD)/outline.mk
	@cat $(XCT_BUILD)/outline.mk

floorplan: synth
	@$(XCT_STAGE) floorplan "$(XCT_BUILD)/floorplan.odb $(XCT_BUILD)/floorplan.def" -- $(XCT_RES)/1_synth.odb $(XCT_CFG) \
	  $(addprefix $(XCT_ROOT)/flow/,scan_swap.tcl macros.tcl pins.tcl tapcell.tcl pdn.tcl pdn_check.tcl) -- $(XCT_VARS) -- $(XCT_SELF) xct-run-floorplan

place: floorplan
	@$(XCT_STAGE) place "$(XCT_BUILD)/place.odb $(XCT_BUILD)/place.def" -- $(XCT_BUILD)/floorplan.odb $(XCT_CFG) \
	  $(addprefix $(XCT_ROOT)/flow/,scan_stitch.tcl gpl_post.tcl place_report.tcl) -- $(XCT_VARS) -- $(XCT_SELF) xct-run-place
	@cat $(XCT_BUILD)/place_report.txt 2>/dev/null || true

cts: place
	@$(XCT_STAGE) cts "$(XCT_BUILD)/cts.odb $(XCT_BUILD)/cts.def" -- $(XCT_BUILD)/place.odb $(XCT_CFG) $(XCT_SDC_SRC) \
	  $(addprefix $(XCT_ROOT)/flow/,cts_pre.tcl cts_post.tcl) -- $(XCT_VARS) HANG=$(XCT_SRAM_HANG) TILES='$(XCT_GATE_TILES)' LEAF=$(XCT_LEAF_GATES) CLOCK_VT=$(XCT_CLOCK_VT) FOLD=$(XCT_FOLD_GATES) SINKS=$(XCT_GATE_AT_SINKS) -- $(XCT_SELF) xct-run-cts

route: cts
	@$(XCT_STAGE) route "$(XCT_BUILD)/route.odb" -- $(XCT_BUILD)/cts.odb $(XCT_CFG) $(XCT_ROOT)/flow/grt_pre.tcl -- $(XCT_VARS) -- \
	  $(XCT_SELF) xct-run-route

final: route
	@$(XCT_STAGE) final "$(XCT_BUILD)/final.odb $(XCT_BUILD)/final.def $(XCT_BUILD)/final.gds" -- $(XCT_BUILD)/route.odb $(XCT_CFG) \
	  $(XCT_ROOT)/flow/final_pre.tcl -- $(XCT_VARS) -- $(XCT_SELF) xct-run-final

# ECO on the routed layout: sign-off's extraction of final.def gives the parasitics that the repair reads
eco: final
	@$(XCT_STAGE) eco "$(XCT_BUILD)/eco.odb $(XCT_BUILD)/eco.def $(XCT_BUILD)/eco.gds $(XCT_BUILD)/eco.v" -- \
	  $(XCT_BUILD)/final.odb $(XCT_BUILD)/final.def $(XCT_CFG) $(XCT_SDC_SRC) $(XCT_ROOT)/flow/eco.tcl -- \
	  $(XCT_VARS) HOLD=$(XCT_HOLD_MARGIN_PS) -- $(XCT_SELF) xct-run-eco

# hand-off views of the signed layout: timing views one corner per session, constraints one mode per session.
# They read the parasitics of the whole sign-off (one RC corner, the same file for SS, FF and TT), so that they
# time the layout as sign-off did; the router's own extraction read 3.8 ps less setup slack on run 20.
XCT_SIGNOFF_OUT ?= $(XCT_ROOT)/build/signoff/upwind_xct
XCT_VIEWS_SPEF   = $(XCT_SIGNOFF_OUT)/parasitics/SS.spef
XCT_VIEWS = $(addprefix $(XCT_BUILD)/views/upwind_xct,.lef _ss.lib _ff.lib _func.sdc _shift.sdc)
views: eco
	@cmp -s $(XCT_SIGNOFF_OUT)/layout/final.def $(XCT_BUILD)/eco.def || \
	  { echo "views: the sign-off in $(XCT_SIGNOFF_OUT) did not judge this eco.def; run make signoff first"; exit 1; }
	@$(XCT_STAGE) views "$(XCT_VIEWS)" -- $(XCT_BUILD)/eco.odb $(XCT_VIEWS_SPEF) $(XCT_SDC_SRC) \
	  $(addprefix $(XCT_ROOT)/flow/,views.tcl views_sdc.tcl) -- $(XCT_VARS) -- $(XCT_SELF) xct-run-views

# ---- the stages' own commands (run by flow/stage.sh when their inputs changed) --------------
.PHONY: xct-run-synth xct-run-synth_odb xct-run-floorplan xct-run-place xct-run-cts xct-run-route xct-run-final
xct-run-synth:
	$(call xct_synth_cmd,$(XCT_DESIGN),$(XCT_SRC),$(XCT_BUILD),$(XCT_SDC_SRC)) > $(XCT_BUILD)/synth.log 2>&1
	python3 $(XCT_ROOT)/flow/unit_cells.py $(XCT_BUILD)/synth.v > $(XCT_BUILD)/synth_units.txt

xct-run-synth_odb:
	mkdir -p $(XCT_RES)
	cp $(XCT_BUILD)/synth.v $(XCT_RES)/1_2_yosys.v
	cp $(XCT_SDC_SRC) $(XCT_RES)/1_2_yosys.sdc
	$(call xct_orfs,do-1_synth)

xct-run-floorplan:
	$(call xct_orfs,do-floorplan)
	cp $(XCT_RES)/2_floorplan.odb $(XCT_BUILD)/floorplan.odb
	XCT_IN=$(XCT_BUILD)/floorplan.odb XCT_OUT=$(XCT_BUILD)/floorplan.def $(call xct_pnr_script,$(XCT_ROOT)/flow/write_def.tcl)

xct-run-place:
	$(call xct_orfs,do-place)
	cp $(XCT_RES)/3_place.odb $(XCT_BUILD)/place.odb
	cp $(XCT_RES)/scan_chains.txt $(XCT_BUILD)/scan_chains.txt
	cp $(XCT_REP)/xct_place.txt $(XCT_BUILD)/place_report.txt
	XCT_IN=$(XCT_BUILD)/place.odb XCT_OUT=$(XCT_BUILD)/place.def $(call xct_pnr_script,$(XCT_ROOT)/flow/write_def.tcl)

xct-run-cts:
	$(call xct_orfs,do-cts)
	cp $(XCT_RES)/4_cts.odb $(XCT_BUILD)/cts.odb
	XCT_IN=$(XCT_BUILD)/cts.odb XCT_OUT=$(XCT_BUILD)/cts.def $(call xct_pnr_script,$(XCT_ROOT)/flow/write_def.tcl)

xct-run-route:
	$(call xct_orfs,do-route)
	cp $(XCT_RES)/5_route.odb $(XCT_BUILD)/route.odb

# The final report stops where the routed layout still has shorts (RCX-0577); the DEF is written before that,
# so the GDS is still made and kept, and the stage then fails so that it is not taken as done.
xct-run-final:
	rc=0; $(call xct_orfs,do-finish) || rc=$$?; \
	$(call xct_orfs,do-gds) && \
	cp $(XCT_RES)/6_final.odb $(XCT_BUILD)/final.odb && \
	cp $(XCT_RES)/6_final.def $(XCT_BUILD)/final.def && \
	cp $(XCT_RES)/6_final.gds $(XCT_BUILD)/final.gds && \
	if [ $$rc != 0 ]; then echo "final: the final report failed (see logs/6_report.log); GDS and DEF kept"; exit $$rc; fi

XCT_HOLD_MARGIN_PS ?= 1
XCT_ECO_TIMING = $(XCT_BUILD)/eco_timing
xct-run-eco:
	cd $(XCT_ROOT) && { signoff run signoff/upwind_xct.toml --only parasitics -D layout=$(XCT_BUILD) -D stage=final -j 4 \
	  --out $(XCT_ECO_TIMING) > $(XCT_BUILD)/eco_timing.log 2>&1 || true; }
	@for c in SS FF; do test -s $(XCT_ECO_TIMING)/parasitics/$$c.spef || \
	  { echo "eco: sign-off wrote no $$c parasitics (see $(XCT_BUILD)/eco_timing.log)"; exit 1; }; done
	XCT_IN=$(XCT_BUILD)/final.odb XCT_SPEF_DIR=$(XCT_ECO_TIMING)/parasitics XCT_OUT=$(XCT_BUILD)/eco \
	  XCT_SDC=$(XCT_SDC_SRC) SIGNOFF_MODE=func XCT_PLATFORM_DIR=$(XCT_PLATFORM_DIR) XCT_HOLD_MARGIN_PS=$(XCT_HOLD_MARGIN_PS) \
	  $(call xct_pnr_script,$(XCT_ROOT)/flow/eco.tcl) > $(XCT_BUILD)/eco.log 2>&1 || { tail -20 $(XCT_BUILD)/eco.log; exit 1; }
	@cat $(XCT_BUILD)/eco_report.txt
	# the GDS merge of the flow, on the ECO's DEF, with the SLVT cells that the ECO may use
	cp $(XCT_BUILD)/eco.def $(XCT_RES)/6_final.def
	$(call xct_orfs,ASAP7_USE_VT='LVT RVT SLVT' do-gds)
	cp $(XCT_RES)/6_final.gds $(XCT_BUILD)/eco.gds

xct-run-views:
	mkdir -p $(XCT_BUILD)/views
	for c in SS FF; do \
	  XCT_IN=$(XCT_BUILD)/eco.odb XCT_SPEF=$(XCT_VIEWS_SPEF) XCT_CORNER=$$c XCT_OUT=$(XCT_BUILD)/views \
	    XCT_LEF=$$([ $$c = SS ] && echo 1 || echo 0) XCT_SDC=$(XCT_SDC_SRC) SIGNOFF_MODE=func \
	    XCT_PLATFORM_DIR=$(XCT_PLATFORM_DIR) $(call xct_pnr_script,$(XCT_ROOT)/flow/views.tcl) \
	    > $(XCT_BUILD)/views/$$c.log 2>&1 || { tail -20 $(XCT_BUILD)/views/$$c.log; exit 1; }; \
	done
	for m in func shift; do \
	  XCT_IN=$(XCT_BUILD)/eco.odb XCT_SPEF=$(XCT_VIEWS_SPEF) XCT_OUT=$(XCT_BUILD)/views XCT_SDC=$(XCT_SDC_SRC) SIGNOFF_MODE=$$m \
	    XCT_PLATFORM_DIR=$(XCT_PLATFORM_DIR) $(call xct_pnr_script,$(XCT_ROOT)/flow/views_sdc.tcl) \
	    > $(XCT_BUILD)/views/$$m.log 2>&1 || { tail -20 $(XCT_BUILD)/views/$$m.log; exit 1; }; \
	done

flow-check:
	python3 $(XCT_ROOT)/scripts/check_floorplan.py --def $(XCT_BUILD)/place.def --config $(XCT_ROOT)/flow/config.mk \
	  --core $(XCT_CORE_W) $(XCT_CORE_H) --util-max 0.72

# the checker must fail on a small generated bad layout (tests/cases/bad_floorplan)
flow-check-bad:
	bash $(XCT_ROOT)/tests/cases/bad_floorplan/run.sh

# the abstract of the ECO stage's layout alone, for the pin check in CI
abstract: eco
	mkdir -p $(XCT_BUILD)/abstract
	XCT_IN=$(XCT_BUILD)/eco.odb XCT_OUT=$(XCT_BUILD)/abstract/upwind_xct.lef \
	  $(call xct_pnr_script,$(XCT_ROOT)/flow/abstract.tcl) > $(XCT_BUILD)/abstract/abstract.log 2>&1 || \
	  { tail -20 $(XCT_BUILD)/abstract/abstract.log; exit 1; }

# the signed layout is read with sign-off's extraction when that sign-off judged this eco.def
clock-report:
	spef=; if [ -f $(XCT_BUILD)/eco.odb ] && cmp -s $(XCT_SIGNOFF_OUT)/layout/final.def $(XCT_BUILD)/eco.def; then \
	  spef=$(XCT_SIGNOFF_OUT)/parasitics; fi; \
	XCT_IN=$(firstword $(wildcard $(XCT_BUILD)/eco.odb $(XCT_BUILD)/route.odb $(XCT_BUILD)/cts.odb)) XCT_OUT=$(XCT_BUILD)/clock_report.txt \
	  XCT_SPEF_DIR=$$spef XCT_FLOW_DIR=$(XCT_ROOT)/flow XCT_SDC=$(XCT_SDC_SRC) XCT_PLATFORM_DIR=$(XCT_PLATFORM_DIR) \
	  $(call xct_pnr_script,$(XCT_ROOT)/scripts/clock_report.tcl)

flow-clean:
	rm -rf $(XCT_WORK) $(XCT_STAMPS)
