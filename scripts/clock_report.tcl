# scripts/clock_report.tcl: clock insertion delay to every flop and SRAM clock pin, and flop skew, at each corner,
# from a CTS or routed database. OpenROAD Tcl, run by the tool that tools/tools.mk names (make clock-report):
#   XCT_IN=build/upwind_xct/cts.odb XCT_OUT=build/upwind_xct/clock_report.txt XCT_SDC=constraints/upwind_xct.sdc \
#   XCT_PLATFORM_DIR=$FLOW_HOME/platforms/asap7 <place-and-route tool> -exit scripts/clock_report.tcl
# Limits (flow targets): insertion at most XCT_MAX_INSERTION_PS (380), flop skew (spread of late arrivals) at most
# XCT_MAX_SKEW_PS (60),
# SRAM clock pins get a note outside the planned 40..60 ps lead over the flops around them; the lead is covered
# when every SRAM path meets setup and hold, whose worst slacks follow. Exits 1 on a miss.
# Insertion is the propagated latency from the clock port. The limit is judged on the late arrival with the
# SDC's 5% late derate; the same figures without any derate follow as "nominal" lines.
# A cell on a clock path without a timing model fails the report (XCT_CLOCK_REPORT_VT narrows the libraries
# read, to show that failure).
set pdir $::env(XCT_PLATFORM_DIR)
set max_ins [expr {[info exists ::env(XCT_MAX_INSERTION_PS)] ? $::env(XCT_MAX_INSERTION_PS) : 380.0}]
set max_skew [expr {[info exists ::env(XCT_MAX_SKEW_PS)] ? $::env(XCT_MAX_SKEW_PS) : 60.0}]
set vts [expr {[info exists ::env(XCT_CLOCK_REPORT_VT)] ? $::env(XCT_CLOCK_REPORT_VT) : "LVT RVT SLVT"}]
set corners {slow SS 211120 220122 220123 fast FF 211120 220122 220123}
define_corners slow fast
foreach {corner tag d1 d2 d3} $corners {
    foreach vt $vts {
        foreach f [list asap7sc7p5t_AO_${vt}_${tag}_nldm_$d1.lib.gz asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_$d2.lib.gz \
                       asap7sc7p5t_OA_${vt}_${tag}_nldm_$d1.lib.gz asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_$d1.lib.gz \
                       asap7sc7p5t_SEQ_${vt}_${tag}_nldm_$d3.lib] {
            read_liberty -corner $corner $pdir/lib/NLDM/$f
        }
    }
    foreach m {fakeram_256x128 fakeram_256x64 fakeram7_64x256} { read_liberty -corner $corner $pdir/lib/NLDM/$m.lib }
}
read_db $::env(XCT_IN)

# every cell between a clock port and its sinks needs a timing model
set block [ord::get_db_block]
set missing [dict create]
set seen [dict create]
set queue {}
foreach port {core_clk apb_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
}
set clock_cells 0
while {[llength $queue]} {
    set net [lindex $queue 0]; set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach it [$net getITerms] {
        if {![$it isInputSignal]} continue
        set inst [$it getInst]
        set m [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB|CKINV|ICG)} $m]} continue
        if {[string match ICG* $m] && [[$it getMTerm] getName] ne "CLK"} continue
        incr clock_cells
        if {![llength [get_lib_cells -quiet */$m]]} { dict incr missing $m }
        foreach o [$inst getITerms] {
            if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend queue [$o getNet] }
        }
    }
}
if {[dict size $missing]} {
    dict for {m n} $missing { puts "clock_report.tcl: FAIL: $n clock cell(s) of $m have no timing model" }
    exit 1
}
puts "clock_report.tcl: $clock_cells clock cells, each with a timing model"

set ::clock_tree_built 1
read_sdc $::env(XCT_SDC)
source $pdir/setRC.tcl
set_propagated_clock [all_clocks]
# signed layout: sign-off's extraction (XCT_SPEF_DIR with SS.spef and FF.spef); routed: global-route estimate;
# placed: clock wires as M5, as the flow's tree was built
if {[info exists ::env(XCT_SPEF_DIR)] && $::env(XCT_SPEF_DIR) ne ""} {
    read_spef -corner slow $::env(XCT_SPEF_DIR)/SS.spef
    read_spef -corner fast $::env(XCT_SPEF_DIR)/FF.spef
    set parasitics "extracted: $::env(XCT_SPEF_DIR)"
} elseif {![catch {estimate_parasitics -global_routing}]} {
    set parasitics "global-route estimate"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate, clock wires as M5"
}

# {early late} of the rising clock edge at a pin, for one corner
proc clock_at {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    foreach clock {core_clk apb_clk} {
        set at [string first "($clock ^) r " $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length "($clock ^) r "]}] end] %f:%f early late] == 2} {
            return [list $clock $early $late]
        }
    }
    return {}
}
if {[info commands with_output_to_variable] eq ""} {
proc with_output_to_variable {var body} {
    upvar 1 $var out
    set out ""
    set tmp [file tempfile path]
    close $tmp
    sta::redirect_file_begin $path
    catch {uplevel 1 $body}
    sta::redirect_file_end
    set fh [open $path]; set out [read $fh]; close $fh; file delete $path
    return $out
}
}

set block [ord::get_db_block]
set flops {}; set srams {}
foreach inst [$block getInsts] {
    set m [[$inst getMaster] getName]
    if {[string match fakeram* $m]} { lappend srams $inst } elseif {[regexp {^(SDFH|DFF|ASYNC)} $m]} { lappend flops $inst }
}
set out [open $::env(XCT_OUT) w]
set fail 0
puts $out "# clock insertion (ps, rising edge, early:late) at every flop and SRAM clock pin; [llength $flops] flops, [llength $srams] SRAMs"
puts $out "# [file tail $::env(XCT_IN)], parasitics: $parasitics"
foreach corner {slow fast} {
    set lat [dict create]
    foreach inst $flops {
        set r [clock_at [get_pins [$inst getName]/CLK] $corner]
        if {[llength $r]} { lassign $r clk e l; dict lappend lat $clk [list $e $l [$inst getName]] }
    }
    foreach clk [lsort [dict keys $lat]] {
        set rows [dict get $lat $clk]
        set late [lmap r $rows {lindex $r 1}]; set early [lmap r $rows {lindex $r 0}]
        set mx [tcl::mathfunc::max {*}$late]; set mn [tcl::mathfunc::min {*}$early]
        set mean [expr {([tcl::mathop::+ {*}$late] + [tcl::mathop::+ {*}$early]) / (2.0 * [llength $rows])}]
        # Skew is the spread of the late arrivals, the tree's balance in one analysis. The early-to-late spread
        # adds the OCV derates, which sign-off's setup and hold already apply path by path.
        set skew [expr {$mx - [tcl::mathfunc::min {*}$late]}]
        set spread [expr {$mx - $mn}]
        puts $out [format "%-5s %-8s flops %6d  insertion min %7.1f mean %7.1f max %7.1f  skew %6.1f  early-to-late %6.1f" $corner $clk [llength $rows] $mn $mean $mx $skew $spread]
        if {$mx > $max_ins} { puts $out "  MISS: insertion $mx ps over $max_ins"; set fail 1 }
        if {$skew > $max_skew} { puts $out "  MISS: flop skew $skew ps over $max_skew"; set fail 1 }
        dict set means $corner $clk $mean
    }
    foreach inst $srams {
        set r [clock_at [get_pins [$inst getName]/clk] $corner]
        if {![llength $r]} { puts $out "$corner SRAM [$inst getName]: no clock"; set fail 1; continue }
        lassign $r clk e l
        if {$l > $max_ins} { puts $out "  MISS: SRAM [$inst getName] insertion $l ps over $max_ins"; set fail 1 }
        # flops within 60 um of the SRAM's outline
        set mb [$inst getBBox]
        set lim [expr {60 * [$block getDbUnitsPerMicron]}]
        set near {}
        foreach row [dict get $lat $clk] {
            set f [$block findInst [lindex $row 2]]
            lassign [$f getLocation] fx fy
            set d [expr {max([$mb xMin] - $fx, 0, $fx - [$mb xMax]) + max([$mb yMin] - $fy, 0, $fy - [$mb yMax])}]
            if {$d < $lim} { lappend near [expr {([lindex $row 0] + [lindex $row 1]) / 2}] }
        }
        set ref [expr {[llength $near] ? [tcl::mathop::+ {*}$near] / [llength $near] : [dict get $means $corner $clk]}]
        set early [expr {$ref - ($e + $l) / 2}]
        puts $out [format "%-5s SRAM %-48s %-8s insertion %7.1f:%7.1f  flops near %7.1f (%d)  earlier by %6.1f" $corner [$inst getName] $clk $e $l $ref [llength $near] $early]
        if {$early < 40 || $early > 60} { puts $out "  note: outside the planned 40-60 ps lead" }
    }
}
foreach inst $flops {
    set line [string map {"\\" ""} [$inst getName]]
    set r1 [clock_at [get_pins [$inst getName]/CLK] slow]; set r2 [clock_at [get_pins [$inst getName]/CLK] fast]
    if {[llength $r1] && [llength $r2]} { puts $out [format "flop %-60s %-8s slow %7.1f:%7.1f fast %7.1f:%7.1f" $line [lindex $r1 0] {*}[lrange $r1 1 2] {*}[lrange $r2 1 2]] }
}
# worst slack of the SRAM read and write paths, which the SRAM clock lead is meant to cover
set sram_clk {}; set sram_in {}
foreach inst $srams {
    lappend sram_clk [get_pins [$inst getName]/clk]
    foreach pin [get_pins -quiet [$inst getName]/*] {
        if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} { lappend sram_in $pin }
    }
}
if {[llength $srams]} {
    foreach {corner kind} {slow max fast min slow min fast max} {
        set read [find_timing_paths -from $sram_clk -path_delay $kind -scene $corner]
        set write [find_timing_paths -to $sram_in -path_delay $kind -scene $corner]
        set r [expr {[llength $read] ? [format %.1f [get_property [lindex $read 0] slack]] : "none"}]
        set w [expr {[llength $write] ? [format %.1f [get_property [lindex $write 0] slack]] : "none"}]
        puts $out [format "%-5s SRAM paths %-5s slack: from SRAM outputs %7s, into SRAM inputs %7s" $corner [expr {$kind eq "max" ? "setup" : "hold"}] $r $w]
        if {$r eq "none" || $w eq "none"} { puts $out "  MISS: no timed SRAM path at $corner ($kind)"; set fail 1 }
    }
}

# the same arrivals without derates
unset_timing_derate
foreach corner {slow fast} {
    set lat [dict create]
    foreach inst $flops {
        set r [clock_at [get_pins [$inst getName]/CLK] $corner]
        if {[llength $r]} { lassign $r clk e l; dict lappend lat $clk [list $e $l] }
    }
    foreach clk [lsort [dict keys $lat]] {
        set late [lmap r [dict get $lat $clk] {lindex $r 1}]
        set mx [tcl::mathfunc::max {*}$late]; set mn [tcl::mathfunc::min {*}$late]
        set mean [expr {[tcl::mathop::+ {*}$late] / double([llength $late])}]
        puts $out [format "%-5s %-8s nominal, no derate: insertion min %7.1f mean %7.1f max %7.1f  skew %6.1f" $corner $clk $mn $mean $mx [expr {$mx - $mn}]]
    }
    set sram_late {}
    foreach inst $srams {
        set r [clock_at [get_pins [$inst getName]/clk] $corner]
        if {[llength $r]} { lappend sram_late [lindex $r 2] }
    }
    if {[llength $sram_late]} {
        puts $out [format "%-5s SRAMs    nominal, no derate: insertion min %7.1f max %7.1f" $corner [tcl::mathfunc::min {*}$sram_late] [tcl::mathfunc::max {*}$sram_late]]
    }
}

close $out
puts "clock_report.tcl: wrote $::env(XCT_OUT)"
exit $fail
