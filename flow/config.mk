# ORFS design configuration of UPWIND-XCT (asap7). Read by the ORFS Makefile as DESIGN_CONFIG=flow/config.mk.
# Tools and their options live under tools/ (tools/tools.mk passes OPENROAD_EXE and the netlist);
# this file holds the design's flow settings and names only OpenROAD/ORFS variables.

XCT_FLOW_DIR  := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
XCT_ROOT      ?= $(abspath $(XCT_FLOW_DIR)/..)
XCT_BUILD     ?= $(XCT_ROOT)/build/upwind_xct

export DESIGN_NAME     = upwind_xct
export DESIGN_NICKNAME = upwind_xct
export PLATFORM        = asap7

# ---- netlist (the synthesis tool's, tools/synth.tcl) and constraints -------------------------------------------------
export SYNTH_NETLIST_FILES ?= $(XCT_BUILD)/synth.v
export SDC_FILE             = $(XCT_ROOT)/constraints/upwind_xct.sdc
# ORFS unsets SDC_FILE after synthesis: the hooks re-read the SDC under this name.
export XCT_SDC              = $(XCT_ROOT)/constraints/upwind_xct.sdc
export SIGNOFF_MODE        ?= func
export XCT_FLOW_DIR

# ---- cells and corners ---------------------------------------------------------------------
# LVT first: flops in LVT; RVT for the rest of the logic; clock cells in SLVT (XCT_CLOCK_VT below). Synthesis maps to LVT and RVT only;
# the layout's timing repair may swap cells on failing paths to SLVT (run 08: 11.6% SLVT, setup -82.9 to -38.6 ps
# in the flow's final report).
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER        = WC
XCT_MACROS           = fakeram_256x128 fakeram_256x64 fakeram7_64x256
XCT_MACRO_LIBS       = $(foreach m,$(XCT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS = $(foreach m,$(XCT_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(XCT_MACRO_LIBS)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(XCT_MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(XCT_MACRO_LIBS)
# The platform's bars, plus flops without a scan twin (DFFHQx4): ORFS overwrites DONT_USE_CELLS
# from the platform, so tools/tools.mk passes this list on make's command line.
export XCT_DONT_USE    = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

# ---- floorplan: die and core 3:2, long edges north/south -----------------------------------
# Core size in um, fixed at the RTL freeze (doc/plan.rst, Floorplan): 63 % utilisation asks for less, and the
# floorplan's macro rows need at least 360 um of width.
XCT_CORE_W   ?= 392.04
XCT_CORE_H   ?= 261.36
XCT_MARGIN_X ?= 3
XCT_MARGIN_Y ?= 2
export XCT_CORE_W XCT_CORE_H XCT_MARGIN_X XCT_MARGIN_Y
export DIE_AREA  = 0 0 $(shell echo "$(XCT_CORE_W) + 2*$(XCT_MARGIN_X)" | bc) $(shell echo "$(XCT_CORE_H) + 2*$(XCT_MARGIN_Y)" | bc)
export CORE_AREA = $(XCT_MARGIN_X) $(XCT_MARGIN_Y) $(shell echo "$(XCT_CORE_W) + $(XCT_MARGIN_X)" | bc) $(shell echo "$(XCT_CORE_H) + $(XCT_MARGIN_Y)" | bc)

export POST_FLOORPLAN_TCL   = $(XCT_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(XCT_FLOW_DIR)/macros.tcl
export IO_CONSTRAINTS       = $(XCT_FLOW_DIR)/pins.tcl
export TAPCELL_TCL          = $(XCT_FLOW_DIR)/tapcell.tcl
export PDN_TCL              = $(XCT_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(XCT_FLOW_DIR)/pdn_check.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
# rows end 2.5 um from the macros, clear of the macro grid's 2 um halo: at 2 um the last rail lost its vias up (PDN-0195)
export MACRO_ROWS_HALO_Y    = 2.5
# fences (regions that hold a unit's cells), sized to their cells: a list of input xbar output lane0..lane3,
# all, or 0. The lanes' fences (a band of the lane column and one of the corridor, across the spine) cost
# 3.5 ns of slack at placement on the RTL of 2026-12-22 (WNS -4.4 ns against -0.9 ns without fences), and
# input/xbar/output fences alone 0.3 ns (-1.2 ns), so fences are off by default: the plan holds the macros, pins,
# clock gates and the density report. XCT_FENCES="input xbar output" or all turns them on.
export XCT_FENCES          ?= 0

# ---- placement -----------------------------------------------------------------------------
export PLACE_DENSITY       ?= 0.70
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(XCT_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(XCT_FLOW_DIR)/gpl_post.tcl
export XCT_SCAN_CHAINS     ?= 16
# A chain may run from one clock into the next in this order, through one lockup latch (transparent low, on the
# earlier clock). apb_clk comes first because its tree reaches its flops earlier than core_clk's, and every
# scan output then hangs on a core_clk flop.
export XCT_SCAN_CLOCK_ORDER ?= apb_clk core_clk
export XCT_SCAN_LOCKUP      ?= DLLx1_ASAP7_75t_L
export POST_DETAIL_PLACE_TCL = $(XCT_FLOW_DIR)/place_report.tcl

# ---- clock tree ----------------------------------------------------------------------------
export PRE_CTS_TCL          = $(XCT_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL         = $(XCT_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Threshold of every clock cell (buffers, root and bank gates). SLVT takes the SS insertion from 452.9 ps (run 20,
# LVT) to 376.7 ps (run 23), under the 380 ps limit, for about 5,100 cells.
export XCT_CLOCK_VT        ?= SL
# BUFx12 and up only: the small buffers left leaves with slews over 200 ps and 14 levels
export CTS_BUF_LIST         = BUFx12_ASAP7_75t_$(XCT_CLOCK_VT) BUFx16f_ASAP7_75t_$(XCT_CLOCK_VT)
export CTS_ARGS             = -buf_list {$(CTS_BUF_LIST)} -root_buf BUFx16f_ASAP7_75t_$(XCT_CLOCK_VT) -max_skew 40 -sink_clustering_size 30 -sink_clustering_max_diameter 60
export XCT_SRAM_EARLY_PS    ?= 50
# every root gate (u_gate_*, u_gate_lane) becomes this cell before the tree
export XCT_ROOT_GATE       ?= ICGx2_ASAP7_75t_$(XCT_CLOCK_VT)
# 1: SRAM clock pins off before the tree, hung on the register tree after by a buffer each (cts_pre/cts_post);
# 0: the tree builder clocks them. On the RTL of 2026-12-22 (SS, after CTS) hanging left them 4..198 ps late and
# flop skew 215 ps; the builder's tree left them 7..29 ps late and skew 119 ps, so 0 is the default for now.
export XCT_SRAM_HANG       ?= 0
export HOLD_SLACK_MARGIN   ?= 10
export SETUP_SLACK_MARGIN  ?= 0

# ---- routing -------------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(XCT_FLOW_DIR)/grt_pre.tcl
export PRE_FINAL_REPORT_TCL  = $(XCT_FLOW_DIR)/final_pre.tcl

# ---- run -----------------------------------------------------------------------------------
NUM_CORES ?= 8
export NUM_CORES
