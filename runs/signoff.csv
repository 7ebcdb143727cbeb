name,figure,value
upwind_xct,bench_cycles,123487
upwind_xct,bench_cycles_per_mb,32
upwind_xct,bench_cycles_per_picture,119056
upwind_xct,bench_lanes,1
upwind_xct,cell_area_um2,20228.2
upwind_xct,core_area_um2,86895.3
upwind_xct,die_area_um2,89919.9
upwind_xct,excepted_endpoints,24218
upwind_xct,exceptions,11
upwind_xct,hold_slack_ns,0.009041
upwind_xct,lane_cycles_per_mb,32
upwind_xct,max_delays_ns,10.714
upwind_xct,period_ns,0.714
upwind_xct,power_mw,216.404
upwind_xct,setup_slack_ns,0.005975
upwind_xct,synth_cells,94693
upwind_xct,timed_endpoints,143067
upwind_xct,wire_length_um,1.18605e+06
