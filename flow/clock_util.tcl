# Clock-tree helpers shared by cts_post.tcl and grt_pre.tcl (OpenROAD Tcl, odb).
# The tree below a net, through buffers only (a buffer's output joins the tree).
proc ::xct::tree_nets {root} {
    set nets [list $root]; set seen [dict create [$root getName] 1]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach it [[lindex $nets $i] getITerms] {
            if {![$it isInputSignal]} continue
            set inst [$it getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
            foreach o [$inst getITerms] {
                if {[$o isOutputSignal] && [$o getNet] ne "NULL" && ![dict exists $seen [[$o getNet] getName]]} {
                    dict set seen [[$o getNet] getName] 1
                    lappend nets [$o getNet]
                }
            }
        }
    }
    return $nets
}
# The trunk: nets from each clock port down to the clock gates of the units (walked back from each gate).
proc ::xct::trunk_nets {} {
    set block [ord::get_db_block]
    set trunk [dict create]
    foreach inst [::xct::insts_of_master ICG*] {
        if {![regexp {^(u_gate_|xct_gate_|g_lane\[[0-9]+\]\.u_gate_lane)} [::xct::plain [$inst getName]]]} continue
        set net [[$inst findITerm CLK] getNet]
        for {set d 0} {$d < 32 && $net ne "NULL"} {incr d} {
            dict set trunk [$net getName] $net
            set drv ""
            foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv $it } }
            if {$drv eq ""} break
            set up [$drv getInst]
            if {![regexp {^BUF} [[$up getMaster] getName]]} break
            set net [[$up findITerm A] getNet]
        }
    }
    return [dict values $trunk]
}
proc ::xct::trunk_rules {} {
    set block [ord::get_db_block]
    if {[[ord::get_db_block] findNonDefaultRule XCT_TRUNK] eq "NULL"} {
        create_ndr -name XCT_TRUNK -width {M5:M6 *2} -spacing {M5:M6 *2}
    }
    set n 0
    foreach net [::xct::trunk_nets] {
        assign_ndr -ndr XCT_TRUNK -net [$net getName]
        set_net_routing -layers M5-M6 [get_nets [$net getName]]
        incr n
    }
    puts "clock_util.tcl: $n trunk nets on M5/M6 with rule XCT_TRUNK"
}
