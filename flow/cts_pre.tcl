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

# XCT_LEAF_GATES=1 (a trial, off by default): each bank gate that synthesis inserts drives its flops without a
# tree of its own. It is sized for its load, moved to its flops' centre, and its net is left to the router.
proc ::xct::drive_leaf_gates {} {
    set block [ord::get_db_block]
    set max_sinks [expr {[info exists ::env(XCT_LEAF_GATE_SINKS)] ? $::env(XCT_LEAF_GATE_SINKS) : 40}]
    set max_span [expr {[info exists ::env(XCT_LEAF_GATE_SPAN)] ? $::env(XCT_LEAF_GATE_SPAN) : 80.0}]
    set nets {}
    set sized [dict create]
    foreach inst [::xct::insts_of_master ICG*] {
        if {[regexp {^(u_gate_[a-z0-9_]+|g_lane\[[0-9]+\]\.u_gate_lane)\.} [::xct::plain [$inst getName]]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set sinks {}
        foreach it [$net getITerms] {
            if {![$it isInputSignal]} continue
            if {![regexp {^(SDFH|DFF)} [[[$it getInst] getMaster] getName]]} { set sinks {}; break }
            lappend sinks [$it getInst]
        }
        set k [llength $sinks]
        if {$k == 0 || $k > $max_sinks} continue
        set x0 1e12; set x1 -1e12; set y0 1e12; set y1 -1e12; set sx 0.0; set sy 0.0
        foreach f $sinks {
            lassign [$f getLocation] x y
            set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
            set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
            set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
        }
        if {[::xct::um [expr {$x1 - $x0 + $y1 - $y0}]] > $max_span} continue
        lassign [expr {[info exists ::env(XCT_LEAF_GATE_CELLS)] ? $::env(XCT_LEAF_GATE_CELLS) : "ICGx2 ICGx3 ICGx4"}] small mid big
        set cell [expr {$k <= 8 ? $small : $k <= 20 ? $mid : $big}]_ASAP7_75t_L
        $inst swapMaster [[ord::get_db] findMaster $cell]
        $inst setLocation [expr {int($sx / $k)}] [expr {int($sy / $k)}]
        $inst setPlacementStatus PLACED
        dict incr sized $cell
        lappend nets [$net getName]
    }
    detailed_placement
    set_cts_config -skip_nets $nets
    puts "cts_pre.tcl: [llength $nets] bank gates drive their flops directly ($sized)"
}

# XCT_GATE_TILES="NX NY" (a trial, off by default): each unit's root gate is copied into every tile of an NX by NY
# grid that holds its loads, and each copy drives the loads of its tile alone, so that gated trees stay within a
# tile. Every register still sits behind exactly one root gate of the same cell. Tiles with fewer than
# XCT_GATE_TILE_MIN loads join the nearest larger tile.
proc ::xct::tile_root_gates {} {
    set block [ord::get_db_block]
    lassign [::xct::core] cx cy W H
    lassign [expr {[info exists ::env(XCT_GATE_TILES)] ? $::env(XCT_GATE_TILES) : "4 4"}] nx ny
    set min_sinks [expr {[info exists ::env(XCT_GATE_TILE_MIN)] ? $::env(XCT_GATE_TILE_MIN) : 8}]
    set x_origin [::xct::dbu $cx]; set y_origin [::xct::dbu $cy]
    set tile_w [expr {[::xct::dbu $W] / double($nx)}]; set tile_h [expr {[::xct::dbu $H] / double($ny)}]
    set copies 0
    foreach gate [::xct::insts_of_master ICG*] {
        set name [::xct::plain [$gate getName]]
        if {![regexp {^(u_gate_([a-z0-9_]+)|g_lane\[([0-9]+)\]\.u_gate_lane)\.} $name - - unit lane]} continue
        set unit [expr {$unit ne "" ? $unit : "lane$lane"}]
        set out [[$gate findITerm GCLK] getNet]

        # group the gate's loads by tile
        set groups [dict create]
        foreach it [$out getITerms] {
            if {![$it isInputSignal]} continue
            lassign [$it getAvgXY] ok x y
            set i [expr {min($nx - 1, max(0, int(($x - $x_origin) / $tile_w)))}]
            set j [expr {min($ny - 1, max(0, int(($y - $y_origin) / $tile_h)))}]
            dict lappend groups "$i $j" [list $it $x $y]
        }

        # fold small groups into the nearest large one
        set big [dict create]; set small {}
        dict for {key loads} $groups {
            if {[llength $loads] >= $min_sinks} { dict set big $key $loads } else { lappend small $key }
        }
        if {[dict size $big] == 0} continue
        foreach key $small {
            lassign $key i j
            set best ""; set best_d 1e9
            foreach other [dict keys $big] {
                lassign $other a b
                set d [expr {abs($a - $i) + abs($b - $j)}]
                if {$d < $best_d} { set best_d $d; set best $other }
            }
            dict set big $best [concat [dict get $big $best] [dict get $groups $key]]
        }

        # copy the gate for every group but the first, which keeps the gate itself
        set clk [[$gate findITerm CLK] getNet]
        set ena [[$gate findITerm ENA] getNet]
        set se [[$gate findITerm SE] getNet]
        set n 0
        dict for {key loads} $big {
            set sx 0.0; set sy 0.0
            foreach load $loads { set sx [expr {$sx + [lindex $load 1]}]; set sy [expr {$sy + [lindex $load 2]}] }
            set k [llength $loads]
            if {$n == 0} {
                set copy $gate
            } else {
                set copy [odb::dbInst_create $block [$gate getMaster] "xct_gate_${unit}_$n"]
                [$copy findITerm CLK] connect $clk
                [$copy findITerm ENA] connect $ena
                [$copy findITerm SE] connect $se
                set net [odb::dbNet_create $block "xct_gclk_${unit}_$n"]
                $net setSigType CLOCK
                [$copy findITerm GCLK] connect $net
                foreach load $loads {
                    set it [lindex $load 0]
                    $it disconnect
                    $it connect $net
                }
                incr copies
            }
            $copy setLocation [expr {int($sx / $k)}] [expr {int($sy / $k)}]
            $copy setPlacementStatus PLACED
            incr n
        }
        puts "cts_pre.tcl: root gate of $unit in $n tile(s)"
    }
    global_connect
    detailed_placement
    puts "cts_pre.tcl: $copies root gate copies added"
}

# XCT_GATE_AT_SINKS=1: each root gate goes to the centre of the clock pins that it drives, the input unit's
# kept inside the west band, so that no branch runs out to the corridor and back.
proc ::xct::gates_at_sinks {} {
    lassign [::xct::core] cx cy W H
    lassign [dict get [::xct::boxes] input] ix0 iy0 ix1 iy1
    set n 0
    foreach inst [::xct::insts_of_master ICG*] {
        set name [::xct::plain [$inst getName]]
        if {![regexp {^(u_gate_[a-z0-9_]+|g_lane\[[0-9]+\]\.u_gate_lane)\.} $name - unit]} continue
        set sx 0.0; set sy 0.0; set k 0
        foreach it [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$it isInputSignal]} continue
            lassign [$it getAvgXY] ok x y
            set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]; incr k
        }
        if {$k == 0} continue
        set x [::xct::um [expr {$sx / $k}]]; set y [::xct::um [expr {$sy / $k}]]
        if {$unit eq "u_gate_input"} {
            set x [expr {min(max($x, $cx + $ix0 + 2), $cx + $ix1 - 4)}]
            set y [expr {min(max($y, $cy + $iy0 + 2), $cy + $iy1 - 2)}]
        }
        $inst setLocation [::xct::dbu $x] [::xct::dbu $y]
        $inst setPlacementStatus PLACED
        puts [format "cts_pre.tcl: %-22s at (%.1f, %.1f), centre of %d clock pins" $unit $x $y $k]
        incr n
    }
}

# XCT_FOLD_GATES=1: one gate level on every path. A bank gate below a root gate takes the root gate's enable
# into its own (an AND2 at the bank gate) and its clock from the root gate's clock, which is the same gated
# clock cycle by cycle: both enables are latched in the same low phase, and both test enables are scan_en.
# The root gate keeps only the loads that had no bank gate, and is removed when none are left.
proc ::xct::fold_gates {} {
    set block [ord::get_db_block]
    set and2 [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
    set folded 0; set removed 0; set kept 0; set ands 0
    foreach root [::xct::insts_of_master ICG*] {
        set name [::xct::plain [$root getName]]
        if {![regexp {^(u_gate_[a-z0-9_]+|g_lane\[[0-9]+\]\.u_gate_lane)\.} $name - unit]} continue
        set clk [[$root findITerm CLK] getNet]
        set ena [[$root findITerm ENA] getNet]
        set gclk [[$root findITerm GCLK] getNet]
        set always_on [::xct::is_tied_high $ena]
        set others 0
        set n 0
        set anded [dict create]
        foreach it [$gclk getITerms] {
            if {![$it isInputSignal]} continue
            set load [$it getInst]
            if {![string match ICG* [[$load getMaster] getName]] || [[$it getMTerm] getName] ne "CLK"} { incr others; continue }
            if {!$always_on} {
                set bank_ena [$load findITerm ENA]
                set old [$bank_ena getNet]
                if {![dict exists $anded [$old getName]]} {
                    set gate [odb::dbInst_create $block $and2 "xct_fold_${unit}_$n"]
                    set net [odb::dbNet_create $block "xct_fold_en_${unit}_$n"]
                    [$gate findITerm A] connect $ena
                    [$gate findITerm B] connect $old
                    [$gate findITerm Y] connect $net
                    lassign [$load getLocation] lx ly
                    $gate setLocation $lx $ly
                    $gate setPlacementStatus PLACED
                    dict set anded [$old getName] $net
                    incr ands
                }
                $bank_ena disconnect
                $bank_ena connect [dict get $anded [$old getName]]
            }
            $it disconnect
            $it connect $clk
            incr n
        }
        incr folded $n
        if {$others == 0} {
            odb::dbInst_destroy $root
            odb::dbNet_destroy $gclk
            incr removed
        } else {
            incr kept
        }
        puts "cts_pre.tcl: $unit: $n bank gates folded, $others other loads stay on the root gate"
    }
    global_connect
    detailed_placement
    puts "cts_pre.tcl: $folded bank gates folded ($ands enable gates), $removed root gates removed, $kept kept"
}
proc ::xct::is_tied_high {net} {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach it [$net getITerms] {
            if {![$it isOutputSignal]} continue
            set m [[[$it getInst] getMaster] getName]
            if {[string match TIEHI* $m]} { return 1 }
            if {[string match BUF* $m]} { set next [[[$it getInst] findITerm A] getNet] }
        }
        set net $next
    }
    return 0
}

# Bank gates that synthesis inserted take the clock cells' threshold (XCT_CLOCK_VT: L or SL).
proc ::xct::bank_gates_vt {} {
    set vt [expr {[info exists ::env(XCT_CLOCK_VT)] ? $::env(XCT_CLOCK_VT) : "L"}]
    set n 0
    foreach inst [::xct::insts_of_master ICG*] {
        set name [[$inst getMaster] getName]
        if {![regexp {^(ICG[^_]+)_ASAP7_75t_([A-Z]+)$} $name - size have] || $have eq $vt} continue
        set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
        if {$master eq "NULL"} { error "cts_pre.tcl: no cell ${size}_ASAP7_75t_$vt" }
        $inst swapMaster $master
        incr n
    }
    puts "cts_pre.tcl: $n bank clock gates moved to the ${vt}VT cells"
}

::xct::size_root_gates
::xct::bank_gates_vt
if {[info exists ::env(XCT_FOLD_GATES)] && $::env(XCT_FOLD_GATES)} { ::xct::fold_gates }
if {[info exists ::env(XCT_GATE_AT_SINKS)] && $::env(XCT_GATE_AT_SINKS)} { ::xct::gates_at_sinks } else { ::xct::place_clock_gates }
detailed_placement
if {[info exists ::env(XCT_GATE_TILES)] && $::env(XCT_GATE_TILES) ne ""} { ::xct::tile_root_gates }
if {[info exists ::env(XCT_LEAF_GATES)] && $::env(XCT_LEAF_GATES)} { ::xct::drive_leaf_gates }
# XCT_SRAM_HANG=1: SRAM clock pins come off now and cts_post.tcl hangs them on the register tree;
# 2: the tree builder clocks them, and cts_post.tcl moves them to the tree's buffers afterwards;
# 0: the tree builder clocks them with the rest
if {![info exists ::env(XCT_SRAM_HANG)] || $::env(XCT_SRAM_HANG) == 1} { ::xct::unhook_srams }
