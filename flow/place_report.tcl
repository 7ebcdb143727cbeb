# POST_DETAIL_PLACE_TCL: density in each region of the plan and setup timing at the slow (SS) corner,
# to REPORTS_DIR/xct_place.txt. Also usable alone (region_report only needs a loaded database).
source $::env(XCT_FLOW_DIR)/xct_geom.tcl

proc ::xct::overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1; lassign $b bx0 by0 bx1 by1
    set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]; set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
    expr {$w > 0 && $h > 0 ? $w * $h : 0.0}
}

proc ::xct::region_report {} {
    lassign [::xct::core] cx cy W H
    set macros {}
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set b [$inst getBBox]
        set box [list [expr {[::xct::um [$b xMin]] - $cx}] [expr {[::xct::um [$b yMin]] - $cy}] \
                      [expr {[::xct::um [$b xMax]] - $cx}] [expr {[::xct::um [$b yMax]] - $cy}]]
        if {[[$inst getMaster] isBlock]} {
            lassign $box x0 y0 x1 y1
            lappend macros [list [expr {$x0 - 2}] [expr {$y0 - 2}] [expr {$x1 + 2}] [expr {$y1 + 2}]]
        } elseif {[$inst isPlaced]} {
            lappend cells $box
        }
    }
    set lines {}
    lappend lines [format "%-13s %-34s %10s %10s %8s" region "box (um, from core lower-left)" free_um2 cells_um2 density]
    set all 0.0; set all_free 0.0
    # the plan's boxes, then the fences as built (sized to their cells)
    set all_regions [dict create]
    dict for {name shapes} [::xct::boxes] {
        if {![regexp {^lane[0-9]+$} $name]} { set shapes [list $shapes] }
        dict set all_regions $name $shapes
    }
    foreach region [[ord::get_db_block] getRegions] {
        set shapes {}
        foreach box [$region getBoundaries] {
            lappend shapes [list [expr {[::xct::um [$box xMin]] - $cx}] [expr {[::xct::um [$box yMin]] - $cy}] \
                                 [expr {[::xct::um [$box xMax]] - $cx}] [expr {[::xct::um [$box yMax]] - $cy}]]
        }
        dict set all_regions "fence:[string map {xct_ {}} [$region getName]]" $shapes
    }
    dict for {name shapes} $all_regions {
        set free 0.0; set used 0.0
        foreach box $shapes {
            lassign $box x0 y0 x1 y1
            set free [expr {$free + ($x1 - $x0) * ($y1 - $y0)}]
            foreach m $macros { set free [expr {$free - [::xct::overlap $box $m]}] }
            foreach c $cells { set used [expr {$used + [::xct::overlap $box $c]}] }
        }
        set text [join [lmap box $shapes {format "%.0f,%.0f-%.0f,%.0f" {*}$box}] " "]
        lappend lines [format "%-13s %-34s %10.0f %10.0f %7.1f%%" $name $text $free $used [expr {$free > 0 ? 100.0 * $used / $free : 0}]]
    }
    return [join $lines "\n"]
}

proc ::xct::timing_report {} {
    # the worst setup slack is the slow (SS) corner's; hold is the fast corner's
    return [format "setup WNS %.1f ps, TNS %.1f ps (slow corner, SS); hold WNS %.1f ps" \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

proc ::xct::place_report {} {
    set text "# UPWIND-XCT placement report\n# core [format {%.2f x %.2f} {*}[lrange [::xct::core] 2 3]] um\n"
    append text [::xct::region_report] "\n"
    estimate_parasitics -placement
    append text [::xct::timing_report] "\n"
    set fh [open $::env(REPORTS_DIR)/xct_place.txt w]; puts $fh $text; close $fh
    puts $text
    report_worst_slack -max
    report_tns
}
if {[info exists ::env(REPORTS_DIR)]} { ::xct::place_report }
