name,figure,value
lane_partition,bench_codewords_per_cycle,3.3153
lane_partition,bench_cycles,3968
lane_partition,bench_peak_codewords_per_cycle,3.9922
lane_partition,cell_area_um2,3321.81
lane_partition,core_area_um2,5441.02
lane_partition,die_area_um2,5785.34
lane_partition,excepted_endpoints,1116
lane_partition,exceptions,28
lane_partition,hold_slack_ns,0.010264
lane_partition,max_delays_ns,1.5
lane_partition,period_ns,1
lane_partition,power_mw,3.94898
lane_partition,setup_slack_ns,0.038854
lane_partition,synth_cells,17726
lane_partition,timed_endpoints,13282
lane_partition,wire_length_um,142497
pingo_dil,bench_codewords_per_cycle,3.3153
pingo_dil,bench_cycles,3968
pingo_dil,bench_peak_codewords_per_cycle,3.9922
pingo_dil,cell_area_um2,3445.66
pingo_dil,core_area_um2,33183.8
pingo_dil,die_area_um2,91303.9
pingo_dil,excepted_endpoints,3828
pingo_dil,exceptions,19
pingo_dil,hold_slack_ns,-0.134158
pingo_dil,max_delays_ns,1
pingo_dil,period_ns,1
pingo_dil,power_mw,166.061
pingo_dil,setup_slack_ns,0.120171
pingo_dil,synth_cells,13124
pingo_dil,timed_endpoints,23686
pingo_dil,wire_length_um,1.08447e+06
