# Scan chain stitching by location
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

# Up the west half of a slice and down its east half, so that both ends of a chain lie near the south pins.
proc ::xct::serpentine {flops} {
    set flops [lsort -integer -index 0 $flops]
    set half [expr {[llength $flops] / 2}]
    set up [::xct::order_by_clock_net [lrange $flops 0 [expr {$half - 1}]] -increasing]
    set down [::xct::order_by_clock_net [lrange $flops $half end] -decreasing]
    return [lmap f [concat $up $down] {lindex $f 2}]
}

# Moves the last flop that is no synchronizer first stage to the end of a segment.
proc ::xct::keep_off_end {segment first_stage} {
    set k [expr {[llength $segment] - 1}]
    while {$k > 0 && [dict exists $first_stage [[lindex $segment $k] getName]]} { incr k -1 }
    if {$k == [llength $segment] - 1} { return $segment }
    set last [lindex $segment $k]
    return [concat [lreplace $segment $k $k] [list $last]]
}

# A lockup latch on the clock net of the flop that ends a segment, placed on that flop.
proc ::xct::lockup {block flop name} {
    set master [[ord::get_db] findMaster $::env(XCT_SCAN_LOCKUP)]
    if {$master eq "NULL"} { error "scan_stitch.tcl: no cell $::env(XCT_SCAN_LOCKUP)" }
    set latch [odb::dbInst_create $block $master $name]
    [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
    lassign [$flop getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $latch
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

    # synchronizer first stages, kept off the end of every segment
    set first_stage [dict create]
    foreach inst [::xct::insts_of_master SDFH*] {
        foreach src [::xct::data_sources [$inst findITerm D]] {
            set src_clock [::xct::clock_root [$src findITerm CLK]]
            if {$src_clock ne "" && $src_clock ne [dict get $clock_of [$inst getName]]} { dict set first_stage [$inst getName] 1 }
        }
    }

    # clock order: the listed clocks first, then the rest by name
    set order {}
    foreach clk [concat $::env(XCT_SCAN_CLOCK_ORDER) [lsort [dict keys $by_clock]]] {
        if {[dict exists $by_clock $clk] && $clk ni $order} { lappend order $clk }
    }

    # chain lengths within one flop of each other
    set lengths {}
    for {set k 0} {$k < $nchains} {incr k} {
        lappend lengths [expr {($k + 1) * $total / $nchains - $k * $total / $nchains}]
    }

    # fill the chains clock by clock
    # A chain that one clock leaves short takes the next clock's flops nearest to its end, behind a lockup latch.
    set chains {}
    set open {}
    set have 0
    foreach clk $order {
        set pool [lmap inst [dict get $by_clock $clk] {list {*}[::xct::center $inst] $inst}]
        if {[llength $open]} {
            set need [expr {[lindex $lengths [llength $chains]] - $have}]
            lassign [::xct::center [lindex $open end 1 end]] ex ey
            set ranked [lsort -real -index 0 [lmap f $pool {
                list [expr {hypot([lindex $f 0] - $ex, [lindex $f 1] - $ey)}] $f
            }]]
            set take [lmap entry [lrange $ranked 0 [expr {$need - 1}]] {lindex $entry 1}]
            set pool [lmap entry [lrange $ranked $need end] {lindex $entry 1}]
            lappend open [list $clk [::xct::keep_off_end [::xct::serpentine $take] $first_stage]]
            incr have [llength $take]
            if {$have == [lindex $lengths [llength $chains]]} {
                lappend chains $open
                set open {}; set have 0
            }
        }
        set pool [lsort -integer -index 0 $pool]
        while {[llength $pool]} {
            set want [lindex $lengths [llength $chains]]
            set slice [lrange $pool 0 [expr {$want - 1}]]
            set pool [lrange $pool $want end]
            set open [list [list $clk [::xct::keep_off_end [::xct::serpentine $slice] $first_stage]]]
            set have [llength $slice]
            if {$have == $want} {
                lappend chains $open
                set open {}; set have 0
            }
        }
    }
    if {[llength $open]} { lappend chains $open }
    if {[llength $chains] != $nchains} { error "scan_stitch.tcl: [llength $chains] chains, expected $nchains" }

    # wire them: scan_in[k] -> SI ... QN -> (lockup D ... Q) -> SI ... QN -> scan_out[k]
    set out [open $::env(RESULTS_DIR)/scan_chains.txt w]
    puts $out "# chain clocks flops first last lockups"
    set k 0
    set crossings {}
    foreach chain $chains {
        set prev [::xct::port_net_of $block "scan_in\[$k\]"]
        set clocks {}; set latches {}; set flops {}
        foreach segment $chain {
            lassign $segment clk members
            if {[llength $flops]} {
                set name "xct_lockup_$k[expr {[llength $latches] ? "_[llength $latches]" : ""}]"
                set latch [::xct::lockup $block [lindex $flops end] $name]
                [$latch findITerm D] connect $prev
                set prev [odb::dbNet_create $block "${name}_q"]
                [$latch findITerm Q] connect $prev
                lappend latches $name
                lappend crossings "chain $k [lindex $clocks end] -> $clk"
            }
            lappend clocks $clk
            foreach inst $members {
                set si [$inst findITerm SI]
                if {[$si getNet] ne "NULL"} { $si disconnect }
                $si connect $prev
                set qn [$inst findITerm QN]
                set prev [$qn getNet]
                if {$prev eq "NULL"} {
                    set prev [odb::dbNet_create $block "xct_scan_q_[$inst getName]"]
                    $qn connect $prev
                }
                lappend flops $inst
            }
        }
        ::xct::drive_port $block "scan_out\[$k\]" $prev
        puts $out "$k [join $clocks ,] [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName] [expr {[llength $latches] ? [join $latches ,] : "-"}]"
        incr k
    }
    close $out
    global_connect

    set lens [lmap chain $chains {tcl::mathop::+ {*}[lmap segment $chain {llength [lindex $segment 1]}]}]
    puts "scan_stitch.tcl: $k chains in the clock order [join $order {, }]; lengths $lens"
    puts "scan_stitch.tcl: lockup latches: [llength $crossings] ([join $crossings {; }])"
    puts "scan_stitch.tcl: [dict size $first_stage] synchronizer first stages kept off segment ends"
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
