# Resolved constraints of one mode
set pdir $::env(XCT_PLATFORM_DIR)
set mode $::env(SIGNOFF_MODE)
set out $::env(XCT_OUT)

# Load both corners, so that each port budget's reference register lies near the mean arrival at SS and FF alike.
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

# read the layout and its parasitics
read_db $::env(XCT_IN)
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef $pdir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
read_spef -corner slow $::env(XCT_SPEF)
read_spef -corner fast $::env(XCT_SPEF)

# read the SDC as sign-off does, driving cells included, and write it out resolved
set ::clock_tree_built 1
read_sdc $::env(XCT_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 6 $out/upwind_xct_$mode.sdc

# Drop the library from the driving cells, because write_sdc names the slow corner's, which a session at
# the fast corner does not have.
set file [open $out/upwind_xct_$mode.sdc]
set text [read $file]
close $file
set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
set file [open $out/upwind_xct_$mode.sdc w]
puts -nonewline $file $text
close $file
puts "views_sdc.tcl: $count driving cells without their library"
puts "views_sdc.tcl: wrote $out/upwind_xct_$mode.sdc"
