# UPWIND-XCT floorplan geometry, shared by the flow's hooks and reports (OpenROAD Tcl).
# All figures in um, x and y from the core's lower-left corner, for a core of W x H.
# The plan was drawn for 360 x 240: macros keep their sizes and stick to their edges,
# the corridor takes the extra height and the lane column the extra width.
namespace eval ::xct {
    variable ram128 {16.72 84.0}      ;# fakeram_256x128 (window)
    variable ram64  {16.72 42.0}      ;# fakeram_256x64 (neighbour lines)
    variable ram7   {33.25 46.8}      ;# fakeram7_64x256 (staging)
    variable win_channel 13.0         ;# pin channel between a facing window pair
    variable nbr_channel 12.56        ;# pin channel between a facing neighbour pair
    variable stack_gap 0.48           ;# between stacked banks (rd_out[0] lies 0.048 um from the edge)
    variable win_x0 46.0              ;# window band x 46 .. 236
    variable win_x1 236.0
    variable spine_w 8.0              ;# spine x 236 .. 244 (south pins, north APB pins)
    variable stage_w 76.0             ;# staging x 282 .. 358 on a 360 core
    variable stage_east_gap 2.0
    variable lane_gap 2.0             ;# between the lane column and the staging banks
}

proc ::xct::core {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                 [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
}

# Named boxes {x0 y0 x1 y1} in core coordinates.
proc ::xct::boxes {} {
    variable win_x0; variable win_x1; variable spine_w; variable stage_w; variable stage_east_gap; variable lane_gap
    variable ram128; variable ram7
    lassign [core] cx cy W H
    set hrow [lindex $ram128 1]
    set hstage [expr {2 * [lindex $ram7 1]}]
    set c0 $hrow; set c1 [expr {$H - $hrow}]
    set spine0 $win_x1; set spine1 [expr {$win_x1 + $spine_w}]
    set st1 [expr {$W - $stage_east_gap}]; set st0 [expr {$st1 - $stage_w}]
    set lane1 [expr {$st0 - $lane_gap}]
    # the corridor in thirds: crossbar and gather (west), open (middle: window, neighbour, scheduler,
    # register logic), lanes (east)
    set xbar1 [expr {$win_x0 + ($win_x1 - $win_x0) / 3.0}]
    set lanec0 [expr {$win_x0 + 2.0 * ($win_x1 - $win_x0) / 3.0}]
    dict set b core      [list 0 0 $W $H]
    dict set b corridor  [list $win_x0 $c0 $win_x1 $c1]
    dict set b input     [list 0 $c0 $win_x0 $c1]
    dict set b xbar      [list $win_x0 $c0 $xbar1 $c1]
    dict set b open      [list $xbar1 $c0 $lanec0 $c1]
    dict set b spine     [list $spine0 0 $spine1 $H]
    dict set b lanecol   [list $spine1 0 $lane1 $H]
    dict set b output    [list $st0 $hstage $W [expr {$H - $hstage}]]
    dict set b stage_ne  [list $st0 [expr {$H - $hstage}] $st1 $H]
    dict set b stage_se  [list $st0 0 $st1 $hstage]
    dict set b win_south [list $win_x0 0 $win_x1 $c0]
    dict set b win_north [list $win_x0 $c1 $win_x1 $H]
    dict set b nbr_sw    [list 0 0 $win_x0 $c0]
    dict set b nbr_nw    [list 0 $c1 $win_x0 $H]
    # lane regions: the north and south halves east of the crossbar
    if {[lane_regions]} {
        dict set b lane0 [list [list $xbar1 [expr {$H / 2.0}] $W $H]]
        dict set b lane1 [list [list $xbar1 0 $W [expr {$H / 2.0}]]]
        dict set b stage_se [list $st0 0 $st1 [lindex $ram7 1]]
        dict set b stage_ne [list $st0 [expr {$H - [lindex $ram7 1]}] $st1 $H]
        return $b
    }
    # lanes 0..3 from north to south: a band of the corridor east of the crossbar, and of the lane column
    set nl 4
    for {set i 0} {$i < $nl} {incr i} {
        set ct [expr {$c1 - $i * ($c1 - $c0) / double($nl)}]
        set cb [expr {$c1 - ($i + 1) * ($c1 - $c0) / double($nl)}]
        set lt [expr {$H - $i * $H / double($nl)}]
        set lb [expr {$H - ($i + 1) * $H / double($nl)}]
        dict set b lane$i [list [list $lanec0 $cb $win_x1 $ct] [list $spine1 $lb $lane1 $lt]]
    }
    return $b
}

# Macro plan: list of {instance-name-regexp x y orientation master} in core coordinates (lower-left of the placed outline).
proc ::xct::macro_plan {} {
    variable ram128; variable ram64; variable ram7; variable win_channel; variable nbr_channel; variable stack_gap
    variable win_x0; variable win_x1; variable stage_w; variable stage_east_gap
    lassign [core] cx cy W H
    lassign $ram128 w128 h128
    lassign $ram64 w64 h64
    lassign $ram7 w7 h7
    set plan {}
    # window: four facing pairs in each row; group g takes south pair g (banks 4g, 4g+1) and north pair g (4g+2, 4g+3)
    set pair [expr {2 * $w128 + $win_channel}]
    set gap [expr {($win_x1 - $win_x0 - 4 * $pair) / 3.0}]
    for {set g 0} {$g < 4} {incr g} {
        set xl [expr {$win_x0 + $g * ($pair + $gap)}]
        set xr [expr {$xl + $w128 + $win_channel}]
        lappend plan [list [format {u_window\.g_bank\[%d\]\.} [expr {4*$g}]]   $xl 0 R180 fakeram_256x128]
        lappend plan [list [format {u_window\.g_bank\[%d\]\.} [expr {4*$g+1}]] $xr 0 MX   fakeram_256x128]
        lappend plan [list [format {u_window\.g_bank\[%d\]\.} [expr {4*$g+2}]] $xl [expr {$H - $h128}] MY fakeram_256x128]
        lappend plan [list [format {u_window\.g_bank\[%d\]\.} [expr {4*$g+3}]] $xr [expr {$H - $h128}] R0 fakeram_256x128]
    }
    # neighbour lines: rung r = banks 2r (left) and 2r+1 (right), a facing pair; rungs 0,1 stacked in the
    # south-west corner, rungs 2,3 in the north-west
    set xr [expr {$w64 + $nbr_channel}]
    set y1 [expr {$h64 + $stack_gap}]
    set y2 [expr {$H - 2*$h64 - $stack_gap}]
    foreach {r y orl orr} [list 0 0 R180 MX 1 $y1 R180 MX 2 $y2 MY R0 3 [expr {$H - $h64}] MY R0] {
        lappend plan [list [format {u_nbr\.g_bank\[%d\]\.} [expr {2*$r}]]   0   $y $orl fakeram_256x64]
        lappend plan [list [format {u_nbr\.g_bank\[%d\]\.} [expr {2*$r+1}]] $xr $y $orr fakeram_256x64]
    }
    # staging: lane i has banks 0 (west column) and 1 (east column), facing; lanes 0,1 north-east, 2,3 south-east;
    # read data (lower half of the pin edge) toward the output unit between the groups. With lane regions at
    # two lanes, lane 1 takes the south-east corner, beside its own region.
    set st1 [expr {$W - $stage_east_gap}]; set st0 [expr {$st1 - $stage_w}]
    set xe [expr {$st1 - $w7}]
    set y1 [expr {$H - 2*$h7 - $stack_gap}]
    set y2 [expr {$h7 + $stack_gap}]
    set rows [list 0 [expr {$H - $h7}] MY R0 1 $y1 MY R0 2 $y2 R180 MX 3 0 R180 MX]
    if {[lane_regions]} { set rows [list 0 [expr {$H - $h7}] MY R0 1 0 R180 MX] }
    foreach {lane y ow oe} $rows {
        lappend plan [list [format {g_lane\[%d\]\.u_stage\.g_bank\[0\]\.} $lane] $st0 $y $ow fakeram7_64x256]
        lappend plan [list [format {g_lane\[%d\]\.u_stage\.g_bank\[1\]\.} $lane] $xe  $y $oe fakeram7_64x256]
    }
    return $plan
}

# Lanes in the netlist, from their staging banks
proc ::xct::lane_count {} {
    set lanes [dict create]
    foreach inst [insts_of_master fakeram7*] {
        if {[regexp {^g_lane\[([0-9]+)\]} [plain [$inst getName]] - i]} { dict set lanes $i 1 }
    }
    return [dict size $lanes]
}

# XCT_LANE_REGIONS (two lanes only): 1, lane 0 in the north-east and lane 1 in the south-east, each in a region
# of its own east of the crossbar during global placement, with its staging banks in its own corner;
# 2, the staging banks alone
proc ::xct::lane_regions {} {
    expr {[info exists ::env(XCT_LANE_REGIONS)] && $::env(XCT_LANE_REGIONS) in {1 2} && [lane_count] == 2}
}
proc ::xct::lane_fences {} {
    expr {[lane_regions] && $::env(XCT_LANE_REGIONS) eq "1"}
}

# Instances of a master (by name pattern) and instances whose names match a regexp.
proc ::xct::insts_of_master {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}
proc ::xct::insts_named {regexp} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp -- $regexp [::xct::plain [$inst getName]]]} { lappend found $inst }
    }
    return $found
}
proc ::xct::um {dbu_value} { expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc ::xct::dbu {um_value} { expr {round($um_value * [[ord::get_db_block] getDbUnitsPerMicron])} }
proc ::xct::is_supply {iterm} { expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}} }
# Instance names keep the escapes of the Verilog reader (g_lane\[0\].u_stage): patterns see them without.
proc ::xct::plain {name} { string map [list "\\" ""] $name }
