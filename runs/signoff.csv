name,figure,value
occ,bench_frame_cycles,1.25086e+06
occ,cell_area_um2,795088
occ,core_area_um2,3.40728e+06
occ,die_area_um2,3.50848e+06
occ,excepted_endpoints,1308
occ,exceptions,11
occ,hold_slack_ns,0.083866
occ,max_delays_ns,68.695
occ,period_ns,8.695
occ,power_mw,61.9518
occ,setup_slack_ns,1.09859
occ,synth_cells,39624
occ,timed_endpoints,42718
occ,wire_length_um,2.95799e+06
