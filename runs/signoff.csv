name,figure,value
nilgiri_xc,bench_blocks_per_cycle,2
nilgiri_xc,bench_cycles,16888
nilgiri_xc,bench_power_end_ns,3703.8
nilgiri_xc,bench_power_start_ns,147.796
nilgiri_xc,cell_area_um2,19332.5
nilgiri_xc,core_area_um2,90073.3
nilgiri_xc,die_area_um2,93949.4
nilgiri_xc,excepted_endpoints,600
nilgiri_xc,exceptions,20
nilgiri_xc,hold_slack_ns,0.008716
nilgiri_xc,max_delays_ns,12.4889
nilgiri_xc,period_ns,0.888889
nilgiri_xc,power_mw,181.837
nilgiri_xc,setup_slack_ns,0.000544
nilgiri_xc,synth_cells,82690
nilgiri_xc,timed_endpoints,116259
nilgiri_xc,wire_length_um,1.83302e+06
