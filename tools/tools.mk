# tools/tools.mk: the only place that names the four tools and holds their command lines.
# Included by flow/flow.mk. Versions and what runs each step: tools/README.rst.

GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow
XCT_PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# Threads for every tool (pinned; runs go in the background, two at most side by side).
NUM_CORES ?= 8

# ---- synthesis: gatesyn runs tools/synth.tcl ------------------------------------------------
# $(call xct_synth_cmd,DESIGN_JSON,ROOT,OUT_DIR,SDC)
xct_synth_cmd = $(GATESYN) $(XCT_ROOT)/tools/synth.tcl design=$(1) root=$(2) out=$(3) sdc=$(4) \
	platform=$(XCT_PLATFORM_DIR) threads=$(NUM_CORES) effort=$(XCT_SYNTH_EFFORT) gate_bits=$(XCT_GATE_BITS)
XCT_SYNTH_EFFORT ?= medium
# At most this many register bits behind one inferred clock gate (0: as synthesis chooses, which gave gates of
# 6 or 7 bits and a clock pin per gate on every branch). 32 keeps the always-on branches' sinks down.
XCT_GATE_BITS ?= 32

# ---- place and route: ORFS with laypnr as OpenROAD ------------------------------------------
# ORFS overwrites DONT_USE_CELLS from the platform, so the design's list goes on make's command line.
# $(call xct_orfs,TARGETS)
xct_orfs = $(MAKE) --no-print-directory -C $(XCT_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(XCT_ROOT)/flow/config.mk WORK_HOME=$(XCT_WORK) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(XCT_DONT_USE_CELLS)' \
	XCT_CORE_W=$(XCT_CORE_W) XCT_CORE_H=$(XCT_CORE_H) XCT_ROOT=$(XCT_ROOT) XCT_BUILD=$(XCT_BUILD) $(1)
XCT_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

# laypnr on a script of the flow's (OpenROAD Tcl), with env variables before it
# $(call xct_pnr_script,SCRIPT)
xct_pnr_script = $(LAYPNR) -threads $(NUM_CORES) -exit $(1)

# ---- simulation and equivalence (used by the checks; not run by the layout targets) -------
# $(call xct_poppy,FILELIST,MODEL,TOP,SEED)
xct_poppy = $(POPPY) sim -f $(1) $(2) --top $(3) --seed $(4)
# $(call xct_eqcheck,JOB)   (run in the real folder, inputs one folder below; see README.rst)
xct_eqcheck = $(EQCHECK) --config $(1)

# ---- equivalence of the final netlist: make equiv (tools/equiv.mk) ---------------------------
include $(XCT_ROOT)/tools/equiv.mk
