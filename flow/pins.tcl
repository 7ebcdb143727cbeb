# IO_CONSTRAINTS: pin sides and order. ct_ west at the corridor, mb_ east at the output unit,
# APB/irq north at the spine, clocks/resets/scan south at the spine. place_pins puts them on M4/M5.
source $::env(XCT_FLOW_DIR)/xct_geom.tcl

proc ::xct::pin_names {patterns} {
    set names {}
    foreach p $patterns { foreach port [get_ports $p] { lappend names [get_full_name $port] } }
    return $names
}
proc ::xct::constrain_pins {} {
    lassign [::xct::core] cx cy W H
    set b [::xct::boxes]
    lassign [dict get $b corridor] - c0 - c1
    lassign [dict get $b output] - o0 - o1
    lassign [dict get $b spine] s0 - s1 -
    set mid [expr {$cx + ($s0 + $s1) / 2.0}]
    set west  [format "left:%.3f-%.3f"  [expr {$cy + $c0 + 2}] [expr {$cy + $c1 - 2}]]
    set east  [format "right:%.3f-%.3f" [expr {$cy + $o0 + 1}] [expr {$cy + $o1 - 1}]]
    set north [format "top:%.3f-%.3f"    [expr {$mid - 24}] [expr {$mid + 24}]]
    set south [format "bottom:%.3f-%.3f" [expr {$mid - 12}] [expr {$mid + 12}]]
    set ct [::xct::pin_names {ct_tvalid ct_tlast ct_tready ct_tdata[*]}]
    set mb [::xct::pin_names {mb_tvalid mb_tlast mb_tready mb_tuser[*] mb_tdata[*]}]
    set apb [::xct::pin_names {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr irq}]
    set sth [::xct::pin_names {core_clk core_rst_n apb_clk apb_rst_n scan_en scan_mode scan_in[*] scan_out[*]}]
    set_io_pin_constraint -pin_names $ct  -region $west
    set_io_pin_constraint -pin_names $mb  -region $east
    set_io_pin_constraint -pin_names $apb -region $north
    set_io_pin_constraint -pin_names $sth -region $south
    puts "pins.tcl: west $west ([llength $ct]), east $east ([llength $mb]), north $north ([llength $apb]), south $south ([llength $sth])"
}
::xct::constrain_pins
