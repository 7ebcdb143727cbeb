# POST_CTS_TCL: after the tree (SKIP_CTS_REPAIR_TIMING=1, so timing repair happens here).
# 1. each SRAM clock pin gets a clock buffer of its own (BUFx8, LVT) at the pin, fed from the net of the tree
#    below the SRAM's own gate whose arrival puts the pin XCT_SRAM_EARLY_PS (50) before the mean of the flops
#    within 60 um of the SRAM (40-60 ps wanted); three passes, each measured;
# 2. the trunk (port to the clock gates) gets a double-width, double-spacing rule and M5/M6;
# 3. ::clock_tree_built 1 and the SDC again (port budgets now count from the mean arrival), then repair.
source $::env(XCT_FLOW_DIR)/xct_geom.tcl
source $::env(XCT_FLOW_DIR)/clock_util.tcl

proc ::xct::pin_arrival {iterm} {
    set pin [get_pins -quiet [::xct::pin_name $iterm]]
    if {$pin eq ""} { return "" }
    # rising edge only: arrival_max alone is the latest over both edges, the falling one half a period later
    set a [get_property $pin arrival_max_rise]
    set b [get_property $pin arrival_min_rise]
    if {$a eq "" || $b eq "" || abs($a) > 1e9} { return "" }
    expr {($a + $b) / 2.0}
}
proc ::xct::pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# distance in um from a point (dbu) to a box
proc ::xct::to_box {x y box} {
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    ::xct::um [expr {$dx + $dy}]
}
# wire delay (ps) over L um of clock wire, from the estimate's M5 values (Elmore, with the driver's share), times k
proc ::xct::wire_ps {L k} { expr {$k * (0.00166 * $L * $L + 0.05 * $L)} }

proc ::xct::hang_srams {} {
    global xct_sram_clk
    if {![info exists xct_sram_clk]} { puts "cts_post.tcl: no SRAM clock pins were taken off"; return }
    set block [ord::get_db_block]
    set early [expr {[info exists ::env(XCT_SRAM_EARLY_PS)] ? $::env(XCT_SRAM_EARLY_PS) : 50.0}]
    set bufm [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
    estimate_parasitics -placement
    # a clock buffer of its own at each SRAM clock pin, legalised to the nearest rows
    set plan [dict create]
    set k 0
    dict for {name netname} $xct_sram_clk {
        set inst [$block findInst $name]
        set root [$block findNet $netname]
        if {$root eq "NULL"} { error "cts_post.tcl: net $netname of $name is gone" }
        set nets [::xct::tree_nets $root]
        set near {}; set all {}
        foreach net $nets {
            foreach it [$net getITerms] {
                if {[$it isInputSignal] && [[$it getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} [[[$it getInst] getMaster] getName]]} {
                    set a [::xct::pin_arrival $it]
                    if {$a eq ""} continue
                    lappend all $a
                    lassign [[$it getInst] getLocation] fx fy
                    if {[::xct::to_box $fx $fy [$inst getBBox]] < 60} { lappend near $a }
                }
            }
        }
        set ref_list [expr {[llength $near] ? $near : $all}]
        if {![llength $ref_list]} { [$inst findITerm clk] connect $root; continue }
        set ref [expr {[tcl::mathop::+ {*}$ref_list] / double([llength $ref_list])}]
        lassign [[$inst findITerm clk] getAvgXY] ok px py
        set buf [odb::dbInst_create $block $bufm "xct_sram_clkbuf_$k"]
        $buf setLocation $px $py
        $buf setPlacementStatus PLACED
        set out [odb::dbNet_create $block "xct_sram_clk_$k"]
        $out setSigType CLOCK
        [$buf findITerm Y] connect $out
        [$inst findITerm clk] connect $out
        dict set plan $name [dict create inst $inst buf $buf ref $ref target [expr {$ref - $early}] nets $nets root $root k 1.0 net "" at 0 a 0 L 0]
        incr k
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    for {set pass 0} {$pass < 4} {incr pass} {
        dict for {name p} $plan {
            set buf [dict get $p buf]
            lassign [[$buf findITerm A] getAvgXY] ok bx by
            set best ""; set best_cost 1e12
            foreach net [dict get $p nets] {
                set drv ""
                foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv $it } }
                if {$drv eq "" || [$drv getInst] eq $buf} continue
                set a [::xct::pin_arrival $drv]
                if {$a eq ""} continue
                lassign [$drv getAvgXY] ok dx dy
                set L [::xct::um [expr {abs($dx - $bx) + abs($dy - $by)}]]
                set cost [expr {abs($a + [::xct::wire_ps $L [dict get $p k]] + 25.0 - [dict get $p target]) + 0.5 * max(0, $L - 80)}]
                if {$cost < $best_cost} { set best_cost $cost; set best [list $net $a $L] }
            }
            # no timed net below the gate (a gate that drives only SRAMs): the gate's own net
            if {$best eq ""} { set best [list [dict get $p root] 0.0 0.0] }
            lassign $best net a L
            set in [$buf findITerm A]
            if {[$in getNet] ne "NULL"} { $in disconnect }
            $in connect $net
            dict set plan $name net $net; dict set plan $name a $a; dict set plan $name L $L
        }
        estimate_parasitics -placement
        set worst 0.0
        dict for {name p} $plan {
            set at [::xct::pin_arrival [[dict get $p inst] findITerm clk]]
            if {$at eq "" || [dict get $p net] eq ""} continue
            set worst [expr {max($worst, abs($at - [dict get $p target]))}]
            # the wire to the buffer, scaled by what was measured (25 ps for the buffer and its short wire)
            dict set plan $name k [expr {max(0.5, ($at - [dict get $p a] - 25.0) / max(1.0, [::xct::wire_ps [dict get $p L] 1.0]))}]
            dict set plan $name at $at
        }
        puts [format "cts_post.tcl: SRAM clock pass %d: worst miss of the aim %.1f ps" $pass $worst]
        if {$worst < 10} break
    }
    dict for {name p} $plan {
        if {[dict get $p net] eq ""} continue
        puts [format "cts_post.tcl: %s by its buffer from %s: %.1f ps, flops around it %.1f ps (earlier by %.1f)" $name \
            [[dict get $p net] getName] [dict get $p at] [dict get $p ref] [expr {[dict get $p ref] - [dict get $p at]}]]
    }
}

# XCT_SRAM_HANG=2: the SRAM clock pins come off the finished tree, so that the flops' tree stays as built, and
# hang_srams gives each a buffer on the branch that puts it ahead of the flops around it.
proc ::xct::unhook_srams_after_tree {} {
    global xct_sram_clk
    set xct_sram_clk [dict create]
    foreach inst [::xct::insts_of_master fakeram*] {
        set pin [$inst findITerm clk]
        set net [$pin getNet]
        if {$net eq "NULL"} continue

        # walk up through the tree's buffers to the gate or port
        for {set depth 0} {$depth < 32} {incr depth} {
            set drv ""
            foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv $it } }
            if {$drv eq "" || ![regexp {^BUF} [[[$drv getInst] getMaster] getName]]} break
            set net [[[$drv getInst] findITerm A] getNet]
        }
        set flops 0
        foreach tree_net [::xct::tree_nets $net] {
            foreach it [$tree_net getITerms] {
                if {[regexp {^(SDFH|DFF)} [[[$it getInst] getMaster] getName]]} { incr flops; break }
            }
        }
        if {$flops == 0} continue
        dict set xct_sram_clk [$inst getName] [$net getName]
        $pin disconnect
    }
    puts "cts_post.tcl: [dict size $xct_sram_clk] SRAM clock pins taken off the tree"
}

if {[info exists ::env(XCT_SRAM_HANG)] && $::env(XCT_SRAM_HANG) == 2} { ::xct::unhook_srams_after_tree }
::xct::hang_srams
::xct::trunk_rules
set ::clock_tree_built 1
source $::env(XCT_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_clock_latency
