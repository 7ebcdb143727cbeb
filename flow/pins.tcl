# IO_CONSTRAINTS: pin sides and order. ct_ west at the corridor, mb_ east at the output unit,
# APB/irq north at the spine, clocks/resets/scan south at the spine. place_pins puts them on M4/M5,
# each side in the order listed here.
source $::env(XCT_FLOW_DIR)/xct_geom.tcl

# Ports in the order given, buses in ascending bit order
proc ::xct::pin_names {patterns} {
    set names {}
    foreach p $patterns {
        set bits {}
        foreach port [get_ports $p] {
            set name [get_full_name $port]
            if {[regexp {\[([0-9]+)\]$} $name - bit]} { lappend bits [list $bit $name] } else { lappend names $name }
        }
        foreach entry [lsort -integer -index 0 $bits] { lappend names [lindex $entry 1] }
    }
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
    # each side keeps the order of the interface's pin table
    set_io_pin_constraint -pin_names $ct  -region $west  -group -order
    set_io_pin_constraint -pin_names $mb  -region $east  -group -order
    set_io_pin_constraint -pin_names $apb -region $north -group -order
    set_io_pin_constraint -pin_names $sth -region $south -group -order
    puts "pins.tcl: west $west ([llength $ct]), east $east ([llength $mb]), north $north ([llength $apb]), south $south ([llength $sth])"
}
::xct::constrain_pins
