name,figure,value
occ,bench_frame_cycles,1.25086e+06
occ,cell_area_um2,785178
occ,core_area_um2,3.40728e+06
occ,die_area_um2,3.50848e+06
occ,excepted_endpoints,1308
occ,exceptions,11
occ,hold_slack_ns,0.078624
occ,max_delays_ns,68.695
occ,period_ns,8.695
occ,power_mw,58.8443
occ,setup_slack_ns,0.972103
occ,synth_cells,39624
occ,timed_endpoints,42730
occ,wire_length_um,2.95654e+06
occ_135,bench_frame_cycles,1.25086e+06
occ_135,cell_area_um2,767342
occ_135,core_area_um2,3.40728e+06
occ_135,die_area_um2,3.50848e+06
occ_135,excepted_endpoints,1742
occ_135,exceptions,14
occ_135,hold_slack_ns,0.056038
occ_135,max_delays_ns,67.407
occ_135,period_ns,7.407
occ_135,power_mw,54.3531
occ_135,setup_slack_ns,0.381465
occ_135,synth_cells,35719
occ_135,timed_endpoints,56186
occ_135,wire_length_um,2.64431e+06
occ_compact,bench_frame_cycles,1.25086e+06
occ_compact,cell_area_um2,814459
occ_compact,core_area_um2,2.71553e+06
occ_compact,die_area_um2,2.80595e+06
occ_compact,excepted_endpoints,1308
occ_compact,exceptions,11
occ_compact,hold_slack_ns,0.074793
occ_compact,max_delays_ns,68.695
occ_compact,period_ns,8.695
occ_compact,power_mw,59.6105
occ_compact,setup_slack_ns,1.03425
occ_compact,synth_cells,39624
occ_compact,timed_endpoints,42898
occ_compact,wire_length_um,3.08301e+06
occ_compact_a1,bench_frame_cycles,1.25086e+06
occ_compact_a1,cell_area_um2,814459
occ_compact_a1,core_area_um2,2.71553e+06
occ_compact_a1,die_area_um2,2.80595e+06
occ_compact_a1,excepted_endpoints,1308
occ_compact_a1,exceptions,11
occ_compact_a1,hold_slack_ns,0.074789
occ_compact_a1,max_delays_ns,68.695
occ_compact_a1,period_ns,8.695
occ_compact_a1,power_mw,59.6109
occ_compact_a1,setup_slack_ns,1.03425
occ_compact_a1,synth_cells,39625
occ_compact_a1,timed_endpoints,42898
occ_compact_a1,wire_length_um,3.08344e+06
occ_eco,bench_frame_cycles,1.25086e+06
occ_eco,cell_area_um2,785261
occ_eco,core_area_um2,3.40728e+06
occ_eco,die_area_um2,3.50848e+06
occ_eco,excepted_endpoints,1308
occ_eco,exceptions,11
occ_eco,hold_slack_ns,0.059964
occ_eco,max_delays_ns,68.695
occ_eco,period_ns,8.695
occ_eco,power_mw,58.8484
occ_eco,setup_slack_ns,1.01021
occ_eco,synth_cells,39624
occ_eco,timed_endpoints,42730
occ_eco,wire_length_um,2.95633e+06
occ_uhd,bench_frame_cycles,2.77583e+06
occ_uhd,bench_frame_cycles_1080p,703557
occ_uhd,cell_area_um2,1.12084e+06
occ_uhd,core_area_um2,5.62747e+06
occ_uhd,die_area_um2,5.75731e+06
occ_uhd,excepted_endpoints,1344
occ_uhd,exceptions,11
occ_uhd,hold_slack_ns,0.069871
occ_uhd,max_delays_ns,68.695
occ_uhd,period_ns,8.695
occ_uhd,power_mw,70.9375
occ_uhd,setup_slack_ns,0.878907
occ_uhd,synth_cells,58913
occ_uhd,timed_endpoints,55225
occ_uhd,wire_length_um,3.38602e+06
occ_uhd_b0,bench_frame_cycles,2.77583e+06
occ_uhd_b0,bench_frame_cycles_1080p,703557
occ_uhd_b0,cell_area_um2,1.12682e+06
occ_uhd_b0,core_area_um2,5.62747e+06
occ_uhd_b0,die_area_um2,5.75731e+06
occ_uhd_b0,excepted_endpoints,1632
occ_uhd_b0,exceptions,11
occ_uhd_b0,hold_slack_ns,0.053481
occ_uhd_b0,max_delays_ns,68.695
occ_uhd_b0,period_ns,8.695
occ_uhd_b0,power_mw,71.5273
occ_uhd_b0,setup_slack_ns,0.726277
occ_uhd_b0,synth_cells,59645
occ_uhd_b0,timed_endpoints,56854
occ_uhd_b0,wire_length_um,3.55998e+06
