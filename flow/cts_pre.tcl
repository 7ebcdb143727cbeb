# PRE_CTS_TCL: before the tree is built.
# - clock wires are estimated as M5 (the platform's 51 ohm/um is for thin layers);
# - the clock gates of the units (xct_clock_gate: u_gate_*, g_lane[i].u_gate_lane) become one LVT cell
#   (XCT_ROOT_GATE), go near the clock root at the centre of the corridor, and are legalised;
# - with XCT_SRAM_HANG=1 the SRAM clock pins that share a net with flops are taken off (the tree builder
#   would put them on a macro tree of their own); cts_post.tcl hangs them on the register tree, aiming at
#   40-60 ps before the flops around them. With 0 (the default, see config.mk) the builder clocks them.
source $::env(XCT_FLOW_DIR)/xct_geom.tcl

set_wire_rc -clock -layer M5

proc ::xct::place_clock_gates {} {
    set block [ord::get_db_block]
    lassign [::xct::core] cx cy W H
    lassign [dict get [::xct::boxes] corridor] x0 y0 x1 y1
    set xc [expr {$cx + ($x0 + $x1) / 2.0}]; set yc [expr {$cy + ($y0 + $y1) / 2.0}]
    set gates {}
    foreach inst [::xct::insts_of_master ICG*] {
        if {[regexp {^(u_gate_[a-z0-9_]+|g_lane\[[0-9]+\]\.u_gate_lane)\.} [::xct::plain [$inst getName]]]} { lappend gates $inst }
    }
    set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
    set n [llength $gates]
    set cols [expr {max(1, int(ceil(sqrt($n))))}]
    set i 0
    foreach inst $gates {
        set x [expr {$xc + (($i % $cols) - $cols / 2.0) * 3.0}]
        set y [expr {$yc + (($i / $cols) - $cols / 2.0) * 1.08}]
        $inst setLocation [::xct::dbu $x] [::xct::dbu $y]
        $inst setPlacementStatus PLACED
        incr i
    }
    puts "cts_pre.tcl: $n clock gates placed round ([format %.1f $xc], [format %.1f $yc])"
}

proc ::xct::unhook_srams {} {
    global xct_sram_clk
    set xct_sram_clk [dict create]
    set fh [open $::env(RESULTS_DIR)/xct_sram_clk.txt w]
    foreach inst [::xct::insts_of_master fakeram*] {
        set pin [$inst findITerm clk]
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        # only SRAMs whose clock net also clocks flops go on the register tree later; an SRAM alone
        # behind its gate keeps the tree that the builder makes for it
        set flops 0
        foreach it [$net getITerms] {
            if {[regexp {^(SDFH|DFF)} [[[$it getInst] getMaster] getName]]} { incr flops }
        }
        if {$flops == 0} continue
        dict set xct_sram_clk [$inst getName] [$net getName]
        puts $fh "[$inst getName] [$net getName]"
        $pin disconnect
    }
    close $fh
    puts "cts_pre.tcl: [dict size $xct_sram_clk] SRAM clock pins taken off for the tree builder"
}

# Swap the root gates to the LVT cell of XCT_ROOT_GATE before the tree is built. The RTL instantiates the RVT
# ICGx1, which came to 42 ps at SS on every branch; the LVT ICGx2 takes about 25 to 30 ps.
proc ::xct::size_root_gates {} {
    set cell [expr {[info exists ::env(XCT_ROOT_GATE)] ? $::env(XCT_ROOT_GATE) : "ICGx2_ASAP7_75t_L"}]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "cts_pre.tcl: no cell $cell" }
    set n 0
    foreach inst [::xct::insts_of_master ICG*] {
        if {[regexp {^(u_gate_[a-z0-9_]+|g_lane\[[0-9]+\]\.u_gate_lane)\.} [::xct::plain [$inst getName]]]} {
            $inst swapMaster $master
            incr n
        }
    }
    puts "cts_pre.tcl: $n root clock gates are $cell"
}

::xct::size_root_gates
::xct::place_clock_gates
detailed_placement
# XCT_SRAM_HANG=1: SRAM clock pins come off now and cts_post.tcl hangs them on the register tree;
# 0: the tree builder clocks them with the rest
if {![info exists ::env(XCT_SRAM_HANG)] || $::env(XCT_SRAM_HANG)} { ::xct::unhook_srams }
