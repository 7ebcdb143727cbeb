# gatesyn script: synthesis of UPWIND-XCT on ASAP7 (SS corner), flat netlist for the ORFS flow.
# Called by tools/tools.mk as:  gatesyn tools/synth.tcl key=value ...
#   design=design.json  root=.  out=build/upwind_xct  sdc=constraints/upwind_xct.sdc
#   platform=$FLOW_HOME/platforms/asap7  threads=8  vts="LVT RVT"  effort=medium
#   hints=DIR (optional): also the inner stages and hints for the equivalence check (netlist unchanged)
#   gate_bits=N (optional): at most N register bits behind one inferred clock gate
# Writes OUT/synth.v, OUT/synth_cells.txt (cell count and usage), OUT/synth_units.txt (cells per top-level unit).

array set opt {design design.json root . out build/upwind_xct sdc constraints/upwind_xct.sdc
               platform /opt/orfs/flow/platforms/asap7 threads 8 vts {LVT RVT} effort medium mode func hints {}
               gate_bits 0}
foreach word $argv {
    if {[regexp {^([A-Za-z_]+)=(.*)$} $word -> key value]} { set opt($key) $value }
}
set root [file normalize $opt(root)]
file mkdir $opt(out)

# --- design.json: top, files (in order), include folders (no JSON package in gatesyn: a plain reader) ---
set fh [open $opt(design)]; set json [read $fh]; close $fh
proc json_list {json key} {
    if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $json -> body]} { return {} }
    return [regexp -all -inline {"[^"]*"} $body]
}
if {![regexp {"top"\s*:\s*"([^"]+)"} $json -> top]} { error "synth.tcl: no top in $opt(design)" }
set files {}
foreach quoted [json_list $json files] { lappend files [file join $root [string trim $quoted \"]] }
set incs {}
foreach quoted [json_list $json inc] { lappend incs [file join $root [string trim $quoted \"]] }
if {![llength $files]} { error "synth.tcl: no files in $opt(design)" }
puts "synth.tcl: top $top, [llength $files] files from $opt(design)"

set_thread_count $opt(threads)

# --- Liberty: standard cells SS (first Vt first, it sets the units), then the three fakeram views last ---
set lib $opt(platform)/lib/NLDM
foreach vt $opt(vts) {
    set tag [string map {VT ""} $vt]
    foreach f [list asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
                   asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
                   asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                   asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
                   asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz] {
        read_liberty $lib/$f
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_liberty $lib/$macro.lib
}

# --- cells: the platform's bars, no flop without a scan twin, flops and clock gates in LVT ---
# DFFHQx4/DFFLQx4 have no scan twin; falling-edge flops (DFFL*) and scan cells are left to layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFLQN* DHLx* DLLx* ICG*}
# flops in LVT only (the first Vt gives flops and clock cells)
set_dont_use {DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL DFFASRHQN*_ASAP7_75t_R DFFASRHQN*_ASAP7_75t_SL}
# the inferred clock gate is ICGx1 (LVT); instantiated ones stay whatever they are
unset_dont_use ICGx1_ASAP7_75t_L
unset_dont_use ICGx1_ASAP7_75t_R

# --- registers: keep names and polarity for the checks that pair registers ---
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# --- reading ---
set rtl_args [list -top $top]
foreach dir $incs { lappend rtl_args -include $dir }
read_rtl {*}$rtl_args {*}$files
link_design $top

# --- constraints (func mode; the SDC sources /opt/signoff/sdc.tcl) ---
set ::SIGNOFF_MODE $opt(mode)
set ::XCT_SYNTHESIS 1
read_sdc -read_dir /opt/signoff $opt(sdc)

# --- instantiated clock gates: keep every one; always-enabled ones need dont_touch to survive ---
set gates [get_cells -quiet -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
    set_dont_touch $gates
    puts "synth.tcl: [llength $gates] instantiated clock gates under dont_touch"
}

# --- the reset synchronizers' scan-mode select is a kit cell: keep it, or the reset pin melts into the logic ---
set reset_selects [get_cells -quiet -hierarchical -filter {ref_name =~ AOI22x1_ASAP7_75t_R}]
if {[llength $reset_selects]} {
    set_dont_touch $reset_selects
    puts "synth.tcl: [llength $reset_selects] reset selects under dont_touch"
}

# --- clock gating inference with the library's ICG (test enable tied low) ---
if {$opt(gate_bits) > 0} {
    set_clock_gating -cells ICGx1_ASAP7_75t_L -max_bits $opt(gate_bits)
} else {
    set_clock_gating -cells ICGx1_ASAP7_75t_L
}

# --- synthesis; stages and hints for eqcheck on request ---
if {$opt(hints) ne ""} {
    file mkdir $opt(hints)
    puts "synth.tcl: stages and hints into $opt(hints)"
    synthesize -effort $opt(effort) -stages $opt(hints)/stages
    write_hints $opt(hints)
} else {
    synthesize -effort $opt(effort)
}

write_netlist -flat $opt(out)/synth.v
report_results
set fh [open $opt(out)/synth_cells.txt w]
puts $fh "# gatesyn cell usage of $top (flat)"
close $fh
report_cell_usage -flat > $opt(out)/synth_cells.txt
report_design_area >> $opt(out)/synth_cells.txt
report_wns > $opt(out)/synth_timing.txt
report_tns >> $opt(out)/synth_timing.txt
report_checks -path_count 5 >> $opt(out)/synth_timing.txt
puts "synth.tcl: wrote $opt(out)/synth.v"
