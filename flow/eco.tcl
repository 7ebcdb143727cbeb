# ECO on the routed layout
# Sign-off extracts the routed layout with its own rules, and its hold and setup read a few picoseconds
# apart from the flow's estimate. This stage reads sign-off's parasitics of the final layout at the slow and
# fast corners, repairs hold (then setup, where it can) against them, and routes only what changed.
#   XCT_IN          final.odb of the routed layout
#   XCT_SPEF_DIR    sign-off's parasitics of that layout (SS.spef, FF.spef)
#   XCT_OUT         output stem: STEM.odb, STEM.def, STEM.v, STEM.spef and STEM_report.txt
#   XCT_SDC, XCT_PLATFORM_DIR, XCT_HOLD_MARGIN_PS (default 1), XCT_SETUP_MARGIN_PS (default 5)
set pdir $::env(XCT_PLATFORM_DIR)
set out $::env(XCT_OUT)
set hold_margin [expr {[info exists ::env(XCT_HOLD_MARGIN_PS)] ? $::env(XCT_HOLD_MARGIN_PS) : 1.0}]
set setup_margin [expr {[info exists ::env(XCT_SETUP_MARGIN_PS)] ? $::env(XCT_SETUP_MARGIN_PS) : 5.0}]
set report [open ${out}_report.txt w]
proc say {text} {
    global report
    puts "eco.tcl: $text"
    puts $report $text
    flush $report
}

# libraries of both corners, as sign-off reads them; SLVT joins here, for cells on failing paths only
define_corners slow fast
foreach {corner tag d1 d2 d3} {slow SS 211120 220122 220123 fast FF 211120 220122 220123} {
    foreach vt {LVT RVT SLVT} {
        foreach f [list asap7sc7p5t_AO_${vt}_${tag}_nldm_$d1.lib.gz asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_$d2.lib.gz \
                       asap7sc7p5t_OA_${vt}_${tag}_nldm_$d1.lib.gz asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_$d1.lib.gz \
                       asap7sc7p5t_SEQ_${vt}_${tag}_nldm_$d3.lib] {
            read_liberty -corner $corner $pdir/lib/NLDM/$f
        }
    }
    foreach m {fakeram_256x128 fakeram_256x64 fakeram7_64x256} { read_liberty -corner $corner $pdir/lib/NLDM/$m.lib }
}

# layout, constraints and sign-off's parasitics
read_db $::env(XCT_IN)
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef $pdir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
set ::clock_tree_built 1
read_sdc $::env(XCT_SDC)
set_propagated_clock [all_clocks]
source $pdir/setRC.tcl
read_spef -corner slow $::env(XCT_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(XCT_SPEF_DIR)/FF.spef

# the same cell bars as the flow; flops and clock gates keep their cells, since the tree was balanced with them
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

proc slack_line {when} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    say [format "%s: setup WNS %.1f ps, hold WNS %.1f ps, %d cells" $when $setup $hold \
             [llength [[ord::get_db_block] getInsts]]]
}
slack_line "before"

# remember every cell and its master; only new and resized cells are legalized later
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers

# repair against the extracted values: hold first, then setup by threshold swaps, sizing and buffers,
# with no cell moves and no change to the clock tree
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -verbose
repair_timing -setup -setup_margin $setup_margin -sequence {vt_swap size buffer} -skip_last_gasp -max_passes 20
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5

# slew and load limits with some margin, since the new cells' wires are only estimated until routed
repair_design -slew_margin 10 -cap_margin 10

# Every functional input port reaches a buffer, an inverter or a register first. The flow's timing repair can take out the buffer that
# buffer_ports put there (run 11: ct_tvalid).
set index 0
foreach port [get_ports -quiet *] {
    # the scan ports feed the kept reset selects and the scan chains as they were built
    if {[get_property $port direction] ne "input" || [string match scan_* [get_full_name $port]]} continue
    set net [$block findNet [get_full_name $port]]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![regexp {^(BUF|INV)} [$master getName]] && ![$master isSequential]} { set bare 1 }
    }
    if {$bare && [llength [$net getITerms]]} {
        insert_buffer -net [get_full_name $port] -buffer_cell BUFx4_ASAP7_75t_R \
            -buffer_name eco_port_buf_$index -net_name eco_port_net_$index
        say "input [get_full_name $port] had no buffer: added one"
        incr index
    }
}

# legalize what changed, holding the rest where it was
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# nets whose pins changed or moved lose their wires and are routed again
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne $master} {
        incr resized
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
say "added $added cells, resized $resized"
global_route -end_incremental
detailed_route -output_drc ${out}_drc.rpt -droute_end_iter 64
set fill {}
foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill ${cell}_ASAP7_75t_$vt }
}
filler_placement $fill
global_connect
check_placement

# timing on the new wires, from the platform's extraction rules at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $pdir/rcx_patterns.rules
write_spef ${out}.spef
read_spef -corner slow ${out}.spef
read_spef -corner fast ${out}.spef
slack_line "after (the platform's extraction)"
write_db ${out}.odb
write_def ${out}.def
# the netlist without physical-only cells (fill, decap, taps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        if {!$signal} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical ${out}.v
close $report
