# Hand-off timing view and abstract
set pdir $::env(XCT_PLATFORM_DIR)
set corner $::env(XCT_CORNER)
set out $::env(XCT_OUT)
set dates [dict create SS {211120 220122 220123} FF {211120 220122 220123}]
if {![dict exists $dates $corner]} { error "views.tcl: XCT_CORNER is '$corner', expected SS or FF" }
lassign [dict get $dates $corner] d1 d2 d3

# Load this corner's libraries only. With both corners loaded, the fast view takes the slow clock-to-output.
# SLVT is read too, because the ECO swaps cells on failing paths to it.
foreach vt {LVT RVT SLVT} {
    foreach f [list asap7sc7p5t_AO_${vt}_${corner}_nldm_$d1.lib.gz asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_$d2.lib.gz \
                   asap7sc7p5t_OA_${vt}_${corner}_nldm_$d1.lib.gz asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_$d1.lib.gz \
                   asap7sc7p5t_SEQ_${vt}_${corner}_nldm_$d3.lib] {
        read_liberty $pdir/lib/NLDM/$f
    }
}
foreach m {fakeram_256x128 fakeram_256x64 fakeram7_64x256} { read_liberty $pdir/lib/NLDM/$m.lib }

# read the layout and its parasitics
read_db $::env(XCT_IN)
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef $pdir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
read_spef $::env(XCT_SPEF)

# Read the SDC without its driving cells (XCT_VIEW=1), because the model would count the clock port's
# driver into every arc.
set ::env(XCT_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(XCT_SDC)
set_propagated_clock [all_clocks]

# list register clock pins that no clock reaches
check_setup -no_clock

# write the timing view
set name [string tolower $corner]
write_timing_model -library_name upwind_xct_$name $out/upwind_xct_$name.lib
puts "views.tcl: wrote $out/upwind_xct_$name.lib"

# write the abstract once
if {[info exists ::env(XCT_LEF)] && $::env(XCT_LEF) eq "1"} {
    write_abstract_lef -bloat_occupied_layers $out/upwind_xct.lef
    puts "views.tcl: wrote $out/upwind_xct.lef"
}
