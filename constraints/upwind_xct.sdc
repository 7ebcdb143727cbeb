# UPWIND-XCT (HEVC-to-H.264 motion mode translator), ASAP7: one SDC for both modes.
# Units are the ASAP7 Liberty units: ps and fF.
# SIGNOFF_MODE (Tcl or environment variable) selects the mode: func (default) or shift.
# Port budgets count from the mean clock arrival at the registers (at_mean_arrival, signoff help timing).
source /opt/signoff/sdc.tcl

if {[info exists ::SIGNOFF_MODE]} {
    set xct_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set xct_mode $::env(SIGNOFF_MODE)
} else {
    set xct_mode func
}
if {$xct_mode ni {func shift}} {
    error "upwind_xct.sdc: SIGNOFF_MODE is '$xct_mode', expected func or shift"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$xct_mode eq "func"} {
    set core_period 714.0
    set apb_period 10000.0
} else {
    # Scan shift: one 100 MHz tester clock drives both clock ports, so the two clocks are created with the same
    # period and waveform and are timed as synchronous.
    set core_period 10000.0
    set apb_period 10000.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 25.0 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8.0 [get_clocks {core_clk apb_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# (synthesis sets ::XCT_SYNTHESIS so that no case analysis turns test logic into constants there)
if {$xct_mode eq "func" && ![info exists ::XCT_SYNTHESIS]} {
    # Functional mode: test mode is off, so the reset synchronizers' scan bypass (reset pin straight to the
    # flops) is not a functional path; scan_en stays free so that shift paths still get hold repair.
    set_case_analysis 0 [get_ports scan_mode]
}
if {$xct_mode eq "shift"} {
    # Scan shift: the scan enable selects SI on every scan flop and opens every clock gate.
    set_case_analysis 1 [get_ports scan_en]
    # Scan shift: test mode holds the block in its test configuration.
    set_case_analysis 1 [get_ports scan_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads (every port, clocks too)
# ----------------------------------------------------------------------------
# Hand-off timing views are written without drivers (XCT_VIEW=1): their model would count the clock
# port's driver into every arc.
if {!([info exists ::env(XCT_VIEW)] && $::env(XCT_VIEW) eq "1")} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]
set_load 10.0 [get_ports {mb_tdata[*] mb_tvalid mb_tlast mb_tuser[*]}]
set_load 10.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]

# ----------------------------------------------------------------------------
# Derates: 5% early and late on cells and nets; 10% on the SRAM macros, which have only a typical view.
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach xct_macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    set xct_cells [get_lib_cells -quiet */$xct_macro]
    if {[llength $xct_cells]} {
        set_timing_derate -early 0.90 -cell_delay $xct_cells
        set_timing_derate -late 1.10 -cell_delay $xct_cells
    }
}

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------
set core_edge [at_mean_arrival core_clk]
# west: coding-tree input (the mode-decision stage adjoins)
set ct_in  [get_ports {ct_tdata[*] ct_tvalid ct_tlast}]
set ct_out [get_ports ct_tready]
set_input_delay  {*}$core_edge -max 285.0 $ct_in
set_input_delay  {*}$core_edge -min 0.0   $ct_in
set_output_delay {*}$core_edge -max 285.0 $ct_out
set_output_delay {*}$core_edge -min 0.0   $ct_out
# east: macroblock record output (the NoC port is across the die)
set mb_in  [get_ports mb_tready]
set mb_out [get_ports {mb_tdata[*] mb_tvalid mb_tlast mb_tuser[*]}]
set_input_delay  {*}$core_edge -max 360.0 $mb_in
set_input_delay  {*}$core_edge -min 0.0   $mb_in
set_output_delay {*}$core_edge -max 360.0 $mb_out
set_output_delay {*}$core_edge -min 0.0   $mb_out
# south: scan ports (scan_out is driven by the last flop of each chain). In the functional mode a quarter of the
# period outside the block: the root clock gates' test enables take the rest, since their clock arrives well ahead
# of the port registers. In scan shift 3 ns of the 10 ns shift period, as the integration notes give it.
if {$xct_mode eq "func"} {
    set scan_budget [expr {0.25 * $core_period}]
} else {
    set scan_budget 3000.0
}
set scan_in_ports [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay  {*}$core_edge -max $scan_budget $scan_in_ports
set_input_delay  {*}$core_edge -min 0.0 $scan_in_ports
set_output_delay {*}$core_edge -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# apb_clk interface (north)
# ----------------------------------------------------------------------------
set apb_edge [at_mean_arrival apb_clk]
set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay  {*}$apb_edge -max 4500.0 $apb_in
set_input_delay  {*}$apb_edge -min 0.0    $apb_in
set_output_delay {*}$apb_edge -max 4500.0 $apb_out
set_output_delay {*}$apb_edge -min 0.0    $apb_out

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs: bounded, never cut.
# APB to core: one core_clk period, so a value that crosses settles before the synchronizer's second
# stage samples it; core to APB: one apb_clk period (the core holds what APB reads, see below).
# ----------------------------------------------------------------------------
set xct_bound $core_period
if {$xct_mode eq "shift"} {
    # In scan shift one tester clock drives both clocks. The lockup latch that hands a chain from apb_clk to
    # core_clk launches on the falling edge of apb_clk, the only thing that does, so the two exceptions below
    # keep to the rising edge there and the latch's path is timed for setup and hold. The other paths are
    # bounded by the shift period (10 ns), which is the core period in this mode.
    set apb_launch [list -rise_from [get_clocks apb_clk]]
} else {
    set apb_launch [list -from [get_clocks apb_clk]]
}
# core_clk and apb_clk are asynchronous: the APB registers pass their tables to the core by a
# request/acknowledge over xct_sync two-flop synchronizers, so only the delay into the core is bounded.
set_max_delay $xct_bound -ignore_clock_latency {*}$apb_launch -to [get_clocks core_clk]
# apb_clk to core_clk: hold has no meaning between asynchronous clocks, the synchronizer covers it.
set_false_path -hold {*}$apb_launch -to [get_clocks core_clk]
# The counter snapshot that APB reads changes only in the core cycle after a SNAPSHOT request arrives, at
# least 4 apb_clk cycles before software reads it, or while both resets hold reads off, so one apb_clk
# period bounds it.
set_max_delay $apb_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# core_clk to apb_clk: hold has no meaning between asynchronous clocks, the synchronizer covers it.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# core_rst_n is an asynchronous reset, sampled by the 2-flop synchronizer u_core_reset: bound its wire delay.
set_max_delay $xct_bound -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n changes at any time and only u_core_reset samples it, so it has no hold check.
set_false_path -hold -from [get_ports core_rst_n]
# apb_rst_n is an asynchronous reset, sampled by the 2-flop synchronizer u_apb_reset: bound its wire delay.
set_max_delay $xct_bound -ignore_clock_latency -from [get_ports apb_rst_n]
# apb_rst_n changes at any time and only u_apb_reset samples it, so it has no hold check.
set_false_path -hold -from [get_ports apb_rst_n]
