# Standard-cell power from one activity file

# Read the typical views
foreach lib_file [regexp -all -inline {\S+} $::env(POWER_LIBS)] {
    read_liberty $lib_file
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
if {$::env(POWER_SPEF) ne "none"} {
    read_spef $::env(POWER_SPEF)
}

# Set the functional clocks
create_clock -name core_clk -period 714.0 [get_ports core_clk]
create_clock -name apb_clk -period 10000.0 [get_ports apb_clk]
set_propagated_clock [all_clocks]

# Annotate activity and report
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 6
puts "POWER_REPORT_END"
