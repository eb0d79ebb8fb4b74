name,figure,value
occ,bench_frame_cycles,1.25086e+06
occ,cell_area_um2,785167
occ,core_area_um2,3.40728e+06
occ,die_area_um2,3.50848e+06
occ,excepted_endpoints,1332
occ,exceptions,12
occ,hold_slack_ns,0.048743
occ,max_delays_ns,87.39
occ,period_ns,8.695
occ,power_mw,59.0057
occ,setup_slack_ns,1.32605
occ,synth_cells,39692
occ,timed_endpoints,42746
occ,wire_length_um,2.87977e+06
occ_135,bench_frame_cycles,1.25086e+06
occ_135,cell_area_um2,770948
occ_135,core_area_um2,3.40728e+06
occ_135,die_area_um2,3.50848e+06
occ_135,excepted_endpoints,1766
occ_135,exceptions,16
occ_135,hold_slack_ns,0.053906
occ_135,max_delays_ns,84.814
occ_135,period_ns,7.407
occ_135,power_mw,55.0979
occ_135,setup_slack_ns,0.476425
occ_135,synth_cells,35751
occ_135,timed_endpoints,55957
occ_135,wire_length_um,2.66302e+06
occ_compact,bench_frame_cycles,1.25086e+06
occ_compact,cell_area_um2,800203
occ_compact,core_area_um2,2.71553e+06
occ_compact,die_area_um2,2.80595e+06
occ_compact,excepted_endpoints,1332
occ_compact,exceptions,12
occ_compact,hold_slack_ns,0.072723
occ_compact,max_delays_ns,87.39
occ_compact,period_ns,8.695
occ_compact,power_mw,59.1924
occ_compact,setup_slack_ns,1.5345
occ_compact,synth_cells,39692
occ_compact,timed_endpoints,42914
occ_compact,wire_length_um,2.73873e+06
occ_compact_a1,bench_frame_cycles,1.25086e+06
occ_compact_a1,cell_area_um2,800203
occ_compact_a1,core_area_um2,2.71553e+06
occ_compact_a1,die_area_um2,2.80595e+06
occ_compact_a1,excepted_endpoints,1332
occ_compact_a1,exceptions,12
occ_compact_a1,hold_slack_ns,0.071068
occ_compact_a1,max_delays_ns,87.39
occ_compact_a1,period_ns,8.695
occ_compact_a1,power_mw,59.1944
occ_compact_a1,setup_slack_ns,1.53455
occ_compact_a1,synth_cells,39630
occ_compact_a1,timed_endpoints,42914
occ_compact_a1,wire_length_um,2.74016e+06
occ_eco,bench_frame_cycles,1.25086e+06
occ_eco,cell_area_um2,786167
occ_eco,core_area_um2,3.40728e+06
occ_eco,die_area_um2,3.50848e+06
occ_eco,excepted_endpoints,1332
occ_eco,exceptions,12
occ_eco,hold_slack_ns,0.035324
occ_eco,max_delays_ns,87.39
occ_eco,period_ns,8.695
occ_eco,power_mw,59.0107
occ_eco,setup_slack_ns,1.32758
occ_eco,synth_cells,39692
occ_eco,timed_endpoints,42746
occ_eco,wire_length_um,2.88445e+06
occ_uhd,bench_frame_cycles,2.77583e+06
occ_uhd,bench_frame_cycles_1080p,703557
occ_uhd,cell_area_um2,1.11212e+06
occ_uhd,core_area_um2,5.62747e+06
occ_uhd,die_area_um2,5.75731e+06
occ_uhd,excepted_endpoints,1368
occ_uhd,exceptions,12
occ_uhd,hold_slack_ns,0.021331
occ_uhd,max_delays_ns,87.39
occ_uhd,period_ns,8.695
occ_uhd,power_mw,74.3098
occ_uhd,setup_slack_ns,0.790068
occ_uhd,synth_cells,58796
occ_uhd,timed_endpoints,55286
occ_uhd,wire_length_um,3.31644e+06
occ_uhd_b0,bench_frame_cycles,2.77583e+06
occ_uhd_b0,bench_frame_cycles_1080p,703557
occ_uhd_b0,cell_area_um2,1.13292e+06
occ_uhd_b0,core_area_um2,5.62747e+06
occ_uhd_b0,die_area_um2,5.75731e+06
occ_uhd_b0,excepted_endpoints,1656
occ_uhd_b0,exceptions,12
occ_uhd_b0,hold_slack_ns,0.022862
occ_uhd_b0,max_delays_ns,87.39
occ_uhd_b0,period_ns,8.695
occ_uhd_b0,power_mw,74.8651
occ_uhd_b0,setup_slack_ns,0.733844
occ_uhd_b0,synth_cells,59672
occ_uhd_b0,timed_endpoints,56870
occ_uhd_b0,wire_length_um,3.5185e+06
