# POST_PDN_TCL: grid connectivity, macros and taps included
check_power_grid -net VDD
check_power_grid -net VSS
