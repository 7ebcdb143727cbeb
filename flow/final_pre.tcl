# PRE_FINAL_REPORT_TCL: layer values and grid check before the final report
# M8 and M9 carry only the grid and have no resistance in the platform (PSM-0021);
# the extraction rules' values, as 'signoff help closing' gives them.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# grid connectivity of the finished layout
check_power_grid -net VDD
check_power_grid -net VSS
