name,figure,value
upwind_xct,bench_cycles,64319
upwind_xct,bench_cycles_per_mb,15.994
upwind_xct,bench_cycles_per_picture,59888
upwind_xct,bench_lanes,2
upwind_xct,cell_area_um2,33880.3
upwind_xct,core_area_um2,102344
upwind_xct,die_area_um2,105624
upwind_xct,excepted_endpoints,28480
upwind_xct,exceptions,11
upwind_xct,hold_slack_ns,0.008733
upwind_xct,lane_cycles_per_mb,31.988
upwind_xct,max_delays_ns,10.714
upwind_xct,period_ns,0.714
upwind_xct,power_mw,255.9
upwind_xct,setup_slack_ns,0.006027
upwind_xct,synth_cells,172506
upwind_xct,timed_endpoints,217638
upwind_xct,wire_length_um,1.80676e+06
