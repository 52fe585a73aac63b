name,figure,value
tse,bench_block_cycles,384
tse,cell_area_um2,8906.81
tse,core_area_um2,23950.3
tse,die_area_um2,24637.3
tse,excepted_endpoints,112
tse,exceptions,7
tse,hold_slack_ns,0.005147
tse,max_delays_ns,0.941
tse,period_ns,0.941
tse,power_mw,62.3338
tse,setup_slack_ns,0.026143
tse,synth_cells,47575
tse,timed_endpoints,49023
tse,wire_length_um,372822
tse_1200,bench_block_cycles,384
tse_1200,cell_area_um2,9813.96
tse_1200,core_area_um2,23950.3
tse_1200,die_area_um2,24637.3
tse_1200,excepted_endpoints,112
tse_1200,exceptions,7
tse_1200,hold_slack_ns,0.005684
tse_1200,max_delays_ns,0.833
tse_1200,period_ns,0.833
tse_1200,power_mw,70.642
tse_1200,setup_slack_ns,0.028627
tse_1200,synth_cells,55376
tse_1200,timed_endpoints,49023
tse_1200,wire_length_um,415454
tse_compact,bench_block_cycles,384
tse_compact,cell_area_um2,9469
tse_compact,core_area_um2,21521.2
tse_compact,die_area_um2,22172.9
tse_compact,excepted_endpoints,112
tse_compact,exceptions,7
tse_compact,hold_slack_ns,0.003821
tse_compact,max_delays_ns,0.941
tse_compact,period_ns,0.941
tse_compact,power_mw,62.42
tse_compact,setup_slack_ns,0.023882
tse_compact,synth_cells,52800
tse_compact,timed_endpoints,49023
tse_compact,wire_length_um,383197
tse_eco,bench_block_cycles,384
tse_eco,cell_area_um2,8920.54
tse_eco,core_area_um2,23950.3
tse_eco,die_area_um2,24637.3
tse_eco,excepted_endpoints,112
tse_eco,exceptions,7
tse_eco,hold_slack_ns,0.005141
tse_eco,max_delays_ns,0.941
tse_eco,period_ns,0.941
tse_eco,power_mw,62.334
tse_eco,setup_slack_ns,0.026143
tse_eco,synth_cells,47846
tse_eco,timed_endpoints,49023
tse_eco,wire_length_um,373716
tse_metal,bench_block_cycles,384
tse_metal,cell_area_um2,8920.54
tse_metal,core_area_um2,23950.3
tse_metal,die_area_um2,24637.3
tse_metal,excepted_endpoints,112
tse_metal,exceptions,7
tse_metal,hold_slack_ns,0.00509
tse_metal,max_delays_ns,0.941
tse_metal,period_ns,0.941
tse_metal,power_mw,62.3344
tse_metal,setup_slack_ns,0.026143
tse_metal,synth_cells,47790
tse_metal,timed_endpoints,49023
tse_metal,wire_length_um,373911
tse_power,bench_block_cycles,384
tse_power,cell_area_um2,9423.83
tse_power,core_area_um2,23950.3
tse_power,die_area_um2,24637.3
tse_power,excepted_endpoints,112
tse_power,exceptions,7
tse_power,hold_slack_ns,0.004064
tse_power,max_delays_ns,0.941
tse_power,period_ns,0.941
tse_power,power_mw,61.883
tse_power,setup_slack_ns,0.024985
tse_power,synth_cells,53253
tse_power,timed_endpoints,49029
tse_power,wire_length_um,400621
