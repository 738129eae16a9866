name,figure,value
ccu_lane,bench_cycles,33642
ccu_lane,cell_area_um2,1542.01
ccu_lane,core_area_um2,5120.96
ccu_lane,die_area_um2,5120.96
ccu_lane,excepted_endpoints,0
ccu_lane,exceptions,1
ccu_lane,hold_slack_ns,0.007426
ccu_lane,period_ns,1.25
ccu_lane,power_mw,16.2162
ccu_lane,setup_slack_ns,0.175163
ccu_lane,synth_cells,8865
ccu_lane,timed_endpoints,7504
ccu_lane,wire_length_um,78896.9
ccu_top,bench_workload_cycles,25441
ccu_top,cell_area_um2,4670.27
ccu_top,core_area_um2,43147.5
ccu_top,die_area_um2,43147.5
ccu_top,excepted_endpoints,608
ccu_top,exceptions,9
ccu_top,hold_slack_ns,0.003541
ccu_top,max_delays_ns,1
ccu_top,period_ns,1.25
ccu_top,power_mw,94.2389
ccu_top,setup_slack_ns,0.151084
ccu_top,synth_cells,19674
ccu_top,timed_endpoints,33207
ccu_top,wire_length_um,289033
ccu_top_eco,bench_workload_cycles,25441
ccu_top_eco,cell_area_um2,4507.51
ccu_top_eco,core_area_um2,43147.5
ccu_top_eco,die_area_um2,43147.5
ccu_top_eco,excepted_endpoints,608
ccu_top_eco,exceptions,9
ccu_top_eco,hold_slack_ns,0.004663
ccu_top_eco,max_delays_ns,1
ccu_top_eco,period_ns,1.25
ccu_top_eco,power_mw,93.8763
ccu_top_eco,setup_slack_ns,0.14469
ccu_top_eco,synth_cells,19228
ccu_top_eco,timed_endpoints,32465
ccu_top_eco,wire_length_um,281215
