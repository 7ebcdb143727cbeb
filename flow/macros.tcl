# MACRO_PLACEMENT_TCL: places the 32 SRAMs by the plan in xct_geom.tcl (found by master and instance-name
# pattern), fixes them on the track grid, and makes the fences (regions) of the units.
source $::env(XCT_FLOW_DIR)/xct_geom.tcl

proc ::xct::place_macros {} {
    set block [ord::get_db_block]
    lassign [::xct::core] cx cy W H
    set placed 0
    foreach entry [::xct::macro_plan] {
        lassign $entry pattern x y orient master
        set found {}
        foreach inst [::xct::insts_of_master $master] {
            if {[regexp -- "^$pattern" [::xct::plain [$inst getName]]]} { lappend found $inst }
        }
        # staging banks follow LANES (2..4 have a place in the plan); window and neighbour banks must all be there
        if {[llength $found] == 0 && [string match {g_lane*} $pattern]} continue
        if {[llength $found] != 1} {
            error "macros.tcl: [llength $found] instances of $master match $pattern (expected 1)"
        }
        set inst [lindex $found 0]
        place_macro -macro_name [$inst getName] -location [list [expr {$cx + $x}] [expr {$cy + $y}]] -orientation $orient
        $inst setPlacementStatus FIRM
        incr placed
    }
    set all [llength [::xct::insts_of_master fakeram*]]
    if {$placed != $all} { error "macros.tcl: placed $placed of $all macros (the plan has staging places for lanes 0..3)" }
    puts "macros.tcl: placed $placed macros"
    foreach inst [::xct::insts_of_master fakeram*] {
        set b [$inst getBBox]
        puts [format "  %-48s %-16s %-5s (%.3f %.3f) (%.3f %.3f)" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
            [::xct::um [$b xMin]] [::xct::um [$b yMin]] [::xct::um [$b xMax]] [::xct::um [$b yMax]]]
    }
}

# Fences: each unit's cells stay in its boxes (INCLUSIVE). Only cells outside every fence may use the rest, so
# each fence is sized to its members' cell area at XCT_FENCE_DENSITY (0.55), inside the plan's box:
# input unit in the west band at the ct_ pins, crossbar/gather from the west end of the corridor, output unit
# at the mb_ pins between the staging banks, lane i its band of the lane column plus, where that is short,
# a band of the corridor's east end (lanes 0..3 from north to south).
proc ::xct::member_area {insts} {
    set a 0.0
    foreach inst $insts { set m [$inst getMaster]; set a [expr {$a + [::xct::um [$m getWidth]] * [::xct::um [$m getHeight]]}] }
    return $a
}
proc ::xct::centred {box area} {
    # a box of this area, as wide as the plan's box, centred on it vertically (at most the plan's box)
    lassign $box x0 y0 x1 y1
    set h [expr {min($y1 - $y0, $area / ($x1 - $x0))}]
    set yc [expr {($y0 + $y1) / 2.0}]
    return [list $x0 [expr {$yc - $h / 2}] $x1 [expr {$yc + $h / 2}]]
}
proc ::xct::make_fences {} {
    # XCT_FENCES: 0 (none), 1 or all, or a list of fence names (input xbar output lane0..lane3)
    set which [expr {[info exists ::env(XCT_FENCES)] ? $::env(XCT_FENCES) : "input xbar output"}]
    if {$which in {0 "" none}} {
        if {![::xct::lane_fences]} { puts "macros.tcl: no fences"; return }
        set which {}
    }
    if {$which in {1 all}} { set which {input xbar output lane0 lane1 lane2 lane3} }
    set dens [expr {[info exists ::env(XCT_FENCE_DENSITY)] ? $::env(XCT_FENCE_DENSITY) : 0.55}]
    set block [ord::get_db_block]
    lassign [::xct::core] cx cy W H
    set b [::xct::boxes]
    set members [dict create \
        input  {^u_input\.} \
        xbar   {^(u_xbar\.|g_lane\[[0-9]+\]\.u_lane\.u_gather\.)} \
        output {^u_output\.}]
    for {set i 0} {$i < 4} {incr i} {
        dict set members lane$i [format {^g_lane\[%d\]\.(u_lane\.u_(map|mv_scale|mode_eval|pack)|u_lane\.[^u]|u_stage\.)} $i]
    }
    if {[::xct::lane_fences]} {
        set which [lsearch -all -inline -not -glob $which {lane*}]
        lappend which lane0 lane1
    }
    set unit_cells [::xct::attribute_cells $members]
    lassign [dict get $b corridor] k0 c0 k1 c1
    set need [dict create]
    dict for {name insts} $unit_cells { dict set need $name [expr {1.04 * [::xct::member_area $insts] / $dens}] }
    set shapes [dict create]
    dict set shapes input  [list [::xct::centred [dict get $b input] [dict get $need input]]]
    dict set shapes output [list [::xct::centred [dict get $b output] [dict get $need output]]]
    set xw [expr {min(($k1 - $k0) / 2.0, [dict get $need xbar] / ($c1 - $c0))}]
    dict set shapes xbar [list [list $k0 $c0 [expr {$k0 + $xw}] $c1]]
    set east_min [expr {$k0 + $xw}]
    for {set i 0} {$i < 4} {incr i} {
        if {[::xct::lane_fences]} {
            if {$i < 2} { dict set shapes lane$i [dict get $b lane$i] }
            continue
        }
        lassign [dict get $b lane$i] band col
        lassign $col x0 y0 x1 y1
        set extra [expr {[dict get $need lane$i] - ($x1 - $x0) * ($y1 - $y0)}]
        set boxes [list $col]
        if {$extra > 0} {
            lassign $band - by0 bx1 by1
            set bx0 [expr {max($east_min, $bx1 - $extra / ($by1 - $by0))}]
            lappend boxes [list $bx0 $by0 $bx1 $by1]
        }
        dict set shapes lane$i $boxes
    }
    set fh [open $::env(RESULTS_DIR)/xct_fences.txt w]
    puts $fh "# fence member_cells need_um2 boxes (um, from the core's lower-left)"
    foreach name [dict keys $members] {
        if {$name ni $which} continue
        set region [odb::dbRegion_create $block xct_$name]
        $region setRegionType INCLUSIVE
        foreach box [dict get $shapes $name] {
            lassign $box x0 y0 x1 y1
            odb::dbBox_create $region [::xct::dbu [expr {$cx + $x0}]] [::xct::dbu [expr {$cy + $y0}]] \
                                      [::xct::dbu [expr {$cx + $x1}]] [::xct::dbu [expr {$cy + $y1}]]
        }
        set group [odb::dbGroup_create $region xct_$name]
        set n 0
        foreach inst [dict get $unit_cells $name] { $group addInst $inst; incr n }
        set text [join [lmap box [dict get $shapes $name] {format "%.1f,%.1f-%.1f,%.1f" {*}$box}] " "]
        puts $fh [format "%-8s %7d %9.0f %s" $name $n [dict get $need $name] $text]
        puts [format "macros.tcl: fence xct_%-7s %7d cells, %8.0f um2 wanted, boxes %s" $name $n [dict get $need $name] $text]
    }
    close $fh
}

# Cells to fences: named cells (registers, kept cells) by their hierarchy; logic with made-up names (_123_)
# goes with the nearest named cell that it drives, a few levels deep (as flow/unit_cells.py counts them).
proc ::xct::attribute_cells {members} {
    set unit [dict create]
    set todo {}
    # lane regions hold for global placement alone, so every lane cell must be attributed: follow longer chains
    set passes [expr {[::xct::lane_fences] ? 64 : 8}]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set name [::xct::plain [$inst getName]]
        if {[string index $name 0] eq "_"} { lappend todo $inst; continue }
        dict for {fence pattern} $members {
            if {[regexp -- $pattern $name]} { dict set unit $inst $fence; break }
        }
        if {![dict exists $unit $inst]} { dict set unit $inst "" }
    }
    for {set pass 0} {$pass < $passes && [llength $todo]} {incr pass} {
        set left {}
        foreach inst $todo {
            set found ""
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    set other [$load getInst]
                    if {$other ne $inst && [dict exists $unit $other]} { set found [dict get $unit $other]; break }
                }
                if {$found ne ""} break
            }
            if {$found ne "" || [dict exists $unit $inst]} { dict set unit $inst $found } else { lappend left $inst }
        }
        # cells whose loads are all settled but unfenced settle as unfenced
        foreach inst $left {
            set all 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] { if {![dict exists $unit [$load getInst]]} { set all 0 } }
            }
            if {$all} { dict set unit $inst "" }
        }
        set todo [lmap inst $left { if {[dict exists $unit $inst]} continue; set inst }]
    }
    set by_fence [dict create]
    foreach fence [dict keys $members] { dict set by_fence $fence {} }
    dict for {inst fence} $unit { if {$fence ne ""} { dict lappend by_fence $fence $inst } }
    return $by_fence
}

::xct::place_macros
::xct::make_fences
