# Hand-off views of the signed layout
# One corner per session: with several corners loaded the fast view takes the slow clock-to-output.
# The SDC is read without its driving cells (XCT_VIEW=1), because the timing model would otherwise count
# the clock port's driver into every arc.
#   XCT_IN (odb), XCT_SPEF (that layout's parasitics at this corner), XCT_CORNER (SS or FF), XCT_OUT (folder),
#   XCT_SDC, XCT_PLATFORM_DIR, XCT_LEF (1: also write the abstract)
set pdir $::env(XCT_PLATFORM_DIR)
set corner $::env(XCT_CORNER)
set out $::env(XCT_OUT)
set dates [dict create SS {211120 220122 220123} FF {211120 220122 220123}]
if {![dict exists $dates $corner]} { error "views.tcl: XCT_CORNER is '$corner', expected SS or FF" }
lassign [dict get $dates $corner] d1 d2 d3

# libraries of this corner only
foreach vt {LVT RVT} {
    foreach f [list asap7sc7p5t_AO_${vt}_${corner}_nldm_$d1.lib.gz asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_$d2.lib.gz \
                   asap7sc7p5t_OA_${vt}_${corner}_nldm_$d1.lib.gz asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_$d1.lib.gz \
                   asap7sc7p5t_SEQ_${vt}_${corner}_nldm_$d3.lib] {
        read_liberty $pdir/lib/NLDM/$f
    }
}
foreach m {fakeram_256x128 fakeram_256x64 fakeram7_64x256} { read_liberty $pdir/lib/NLDM/$m.lib }

# layout, constraints without drivers, parasitics
read_db $::env(XCT_IN)
set ::env(XCT_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(XCT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(XCT_SPEF)

# timing view of this corner
set name [string tolower $corner]
write_timing_model -library_name upwind_xct_$name $out/upwind_xct_$name.lib
puts "views.tcl: wrote $out/upwind_xct_$name.lib"

# abstract, pins in the layout's order
if {[info exists ::env(XCT_LEF)] && $::env(XCT_LEF) eq "1"} {
    write_abstract_lef -bloat_occupied_layers $out/upwind_xct.lef
    puts "views.tcl: wrote $out/upwind_xct.lef"
}
