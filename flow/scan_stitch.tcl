# POST_GLOBAL_PLACE_SKIP_IO_TCL: stitch XCT_SCAN_CHAINS (16) chains by location, by odb.
# - no chain mixes clocks: each flop's clock is traced back through buffers and clock gates to its port,
#   and each clock gets chains in proportion to its flops (at least one);
# - within a clock, flops are cut by x into slices of equal count (balanced within one flop), each slice
#   runs up its west half and down its east half, so both ends lie near the south scan pins, with the flops
#   of one clock net and band kept together;
# - no chain ends on a synchronizer's first stage (a flop whose D comes from another clock's flop);
# - SDFH has only QN, so each chain inverts at every stage, which shifting does not mind.
# Writes RESULTS_DIR/scan_chains.txt.
source $::env(XCT_FLOW_DIR)/xct_geom.tcl

proc ::xct::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list inst $iterm] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
    }
    return {}
}

# The clock port behind a clock pin, through clock gates, buffers and inverters.
proc ::xct::clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set drv [::xct::driver_of $net]
        if {![llength $drv]} { return "" }
        lassign $drv kind obj
        if {$kind eq "port"} { return [$obj getName] }
        set inst [$obj getInst]
        set mname [[$inst getMaster] getName]
        if {[string match ICG* $mname]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $mname]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Flops in the cone behind a data pin, up to three cells deep (buffers, inverters, reset gates).
proc ::xct::data_sources {iterm} {
    set found {}
    set nets [list [$iterm getNet]]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            set drv [::xct::driver_of $net]
            if {![llength $drv] || [lindex $drv 0] eq "port"} continue
            set inst [[lindex $drv 1] getInst]
            set mname [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF)} $mname]} { lappend found $inst; continue }
            if {[[$inst getMaster] isBlock]} continue
            foreach it [$inst getITerms] {
                if {[$it isInputSignal] && [$it getNet] ne "NULL"} { lappend next [$it getNet] }
            }
        }
        set nets $next
    }
    return $found
}

proc ::xct::center {inst} {
    set b [$inst getBBox]
    return [list [expr {([$b xMin] + [$b xMax]) / 2}] [expr {([$b yMin] + [$b yMax]) / 2}]]
}

# Order {x y inst} entries along y, keeping the flops of one clock net and one 10 um band together. Neighbours
# on a chain then share a gate or leaf and see almost no skew, so their shift path needs no hold buffer.
proc ::xct::order_by_clock_net {flops direction} {
    set band [::xct::dbu 10.0]
    set sum [dict create]
    set count [dict create]
    set keyed {}
    foreach f $flops {
        lassign $f x y inst
        set key "[[[$inst findITerm CLK] getNet] getName]/[expr {$y / $band}]"
        dict incr count $key
        if {[dict exists $sum $key]} { dict set sum $key [expr {[dict get $sum $key] + $y}] } else { dict set sum $key $y }
        lappend keyed [list $key $y $f]
    }
    set ranked {}
    foreach entry $keyed {
        lassign $entry key y f
        lappend ranked [list [expr {double([dict get $sum $key]) / [dict get $count $key]}] $key $y $f]
    }
    # lsort is stable: by y, then by group, then by the group's mean y
    set ranked [lsort $direction -integer -index 2 $ranked]
    set ranked [lsort -ascii -index 1 $ranked]
    set ranked [lsort $direction -real -index 0 $ranked]
    return [lmap entry $ranked {lindex $entry 3}]
}

proc ::xct::stitch {} {
    set block [ord::get_db_block]
    set nchains $::env(XCT_SCAN_CHAINS)
    # flops by clock
    set by_clock [dict create]
    set clock_of [dict create]
    foreach inst [::xct::insts_of_master SDFH*] {
        set root [::xct::clock_root [$inst findITerm CLK]]
        if {$root eq ""} { error "scan_stitch.tcl: no clock port behind [$inst getName]" }
        dict lappend by_clock $root $inst
        dict set clock_of [$inst getName] $root
    }
    set total 0
    dict for {clk list} $by_clock { incr total [llength $list] }
    if {$total == 0} { error "scan_stitch.tcl: no scan flops" }
    # synchronizer first stages (not allowed at a chain's end)
    set first_stage [dict create]
    foreach inst [::xct::insts_of_master SDFH*] {
        foreach src [::xct::data_sources [$inst findITerm D]] {
            set src_clock [::xct::clock_root [$src findITerm CLK]]
            if {$src_clock ne "" && $src_clock ne [dict get $clock_of [$inst getName]]} { dict set first_stage [$inst getName] 1 }
        }
    }
    # chains per clock, in proportion, at least one each
    set clocks [lsort [dict keys $by_clock]]
    set share [dict create]; set given 0
    foreach clk $clocks {
        set n [expr {max(1, int(double([llength [dict get $by_clock $clk]]) * $nchains / $total))}]
        dict set share $clk $n; incr given $n
    }
    while {$given < $nchains} {
        # the clock with the longest chains gets one more
        set best ""; set most -1
        foreach clk $clocks {
            set len [expr {double([llength [dict get $by_clock $clk]]) / [dict get $share $clk]}]
            if {$len > $most} { set most $len; set best $clk }
        }
        dict incr share $best; incr given
    }
    while {$given > $nchains} {
        set best ""; set least 1e12
        foreach clk $clocks {
            if {[dict get $share $clk] < 2} continue
            set len [expr {double([llength [dict get $by_clock $clk]]) / [dict get $share $clk]}]
            if {$len < $least} { set least $len; set best $clk }
        }
        dict incr share $best -1; incr given -1
    }
    # chains: cut by x into equal slices; up the west half, down the east half
    set chains {}
    foreach clk $clocks {
        set flops {}
        foreach inst [dict get $by_clock $clk] { lappend flops [list [lindex [::xct::center $inst] 0] [lindex [::xct::center $inst] 1] $inst] }
        set flops [lsort -integer -index 0 $flops]
        set n [dict get $share $clk]
        set count [llength $flops]
        for {set c 0} {$c < $n} {incr c} {
            set lo [expr {$c * $count / $n}]; set hi [expr {($c + 1) * $count / $n - 1}]
            set slice [lrange $flops $lo $hi]
            set half [expr {[llength $slice] / 2}]
            set up [::xct::order_by_clock_net [lrange $slice 0 [expr {$half - 1}]] -increasing]
            set down [::xct::order_by_clock_net [lrange $slice $half end] -decreasing]
            set chain [lmap f [concat $up $down] {lindex $f 2}]
            # never end on a synchronizer's first stage
            set k [expr {[llength $chain] - 1}]
            while {$k > 0 && [dict exists $first_stage [[lindex $chain $k] getName]]} { incr k -1 }
            if {$k != [llength $chain] - 1} {
                set last [lindex $chain $k]
                set chain [concat [lreplace $chain $k $k] [list $last]]
            }
            lappend chains [list $clk $chain]
        }
    }
    # wire them: scan_in[k] -> SI ... QN -> SI ... QN -> scan_out[k]
    set out [open $::env(RESULTS_DIR)/scan_chains.txt w]
    puts $out "# chain clock flops first last"
    set k 0
    foreach entry $chains {
        lassign $entry clk chain
        set in_net [::xct::port_net_of $block "scan_in\[$k\]"]
        set prev $in_net
        foreach inst $chain {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $prev
            set qn [$inst findITerm QN]
            set prev [$qn getNet]
            if {$prev eq "NULL"} {
                set prev [odb::dbNet_create $block "xct_scan_q_[$inst getName]"]
                $qn connect $prev
            }
        }
        ::xct::drive_port $block "scan_out\[$k\]" $prev
        puts $out "$k $clk [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
        incr k
    }
    close $out
    set lens [lmap e $chains {llength [lindex $e 1]}]
    puts "scan_stitch.tcl: $k chains, [join [lmap c $clocks {format "%s %d" $c [dict get $share $c]}] {, }]; lengths $lens"
    puts "scan_stitch.tcl: [dict size $first_stage] synchronizer first stages kept off chain ends"
}

proc ::xct::port_net_of {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch.tcl: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block "xct_$name"]; $bterm connect $net }
    return $net
}

# Moves an output port onto a net; the cells that drove it before (tie, buffers) go if nothing else reads them.
proc ::xct::drive_port {block name net} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        ::xct::sweep_net $block $old
    }
    $bterm connect $net
}
proc ::xct::sweep_net {block net} {
    if {[llength [$net getBTerms]] > 0} return
    set loads 0; set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {![::xct::is_supply $iterm]} { incr loads }
    }
    if {$loads > 0} return
    if {$driver ne "" && [regexp {^(TIE|BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} {
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        foreach in $inputs { ::xct::sweep_net $block $in }
    } elseif {$driver eq ""} {
        odb::dbNet_destroy $net
    }
}
::xct::stitch
