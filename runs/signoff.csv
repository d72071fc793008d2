name,figure,value
atu_slice,bench_chain_cycles_per_group,3
atu_slice,bench_lane_ops_per_cycle,8
atu_slice,bench_load_latency_cycles,6
atu_slice,cell_area_um2,3039.84
atu_slice,core_area_um2,10353.2
atu_slice,die_area_um2,10609
atu_slice,excepted_endpoints,0
atu_slice,exceptions,2
atu_slice,hold_slack_ns,0.013845
atu_slice,period_ns,1.176
atu_slice,power_mw,16.3672
atu_slice,setup_slack_ns,0.184806
atu_slice,synth_cells,18838
atu_slice,timed_endpoints,16134
atu_slice,wire_length_um,149686
atu_slice_950,bench_chain_cycles_per_group,3
atu_slice_950,bench_lane_ops_per_cycle,8
atu_slice_950,bench_load_latency_cycles,6
atu_slice_950,cell_area_um2,3039.84
atu_slice_950,core_area_um2,10353.2
atu_slice_950,die_area_um2,10609
atu_slice_950,excepted_endpoints,0
atu_slice_950,exceptions,2
atu_slice_950,hold_slack_ns,0.013845
atu_slice_950,period_ns,1.052
atu_slice_950,power_mw,18.2341
atu_slice_950,setup_slack_ns,0.060806
atu_slice_950,synth_cells,18838
atu_slice_950,timed_endpoints,16134
atu_slice_950,wire_length_um,149686
atu_slice_eco,bench_chain_cycles_per_group,3
atu_slice_eco,bench_credit_first_quad_cycles,180
atu_slice_eco,bench_credit_later_quad_cycles,177
atu_slice_eco,bench_lane_ops_per_cycle,8
atu_slice_eco,bench_load_latency_cycles,6
atu_slice_eco,cell_area_um2,3040.89
atu_slice_eco,core_area_um2,10353.2
atu_slice_eco,die_area_um2,10609
atu_slice_eco,excepted_endpoints,0
atu_slice_eco,exceptions,2
atu_slice_eco,hold_slack_ns,0.013851
atu_slice_eco,period_ns,1.176
atu_slice_eco,power_mw,16.3696
atu_slice_eco,setup_slack_ns,0.1848
atu_slice_eco,synth_cells,18878
atu_slice_eco,timed_endpoints,16134
atu_slice_eco,wire_length_um,149910
atu_slice_eco_950,bench_chain_cycles_per_group,3
atu_slice_eco_950,bench_credit_first_quad_cycles,180
atu_slice_eco_950,bench_credit_later_quad_cycles,177
atu_slice_eco_950,bench_lane_ops_per_cycle,8
atu_slice_eco_950,bench_load_latency_cycles,6
atu_slice_eco_950,cell_area_um2,3040.89
atu_slice_eco_950,core_area_um2,10353.2
atu_slice_eco_950,die_area_um2,10609
atu_slice_eco_950,excepted_endpoints,0
atu_slice_eco_950,exceptions,2
atu_slice_eco_950,hold_slack_ns,0.013851
atu_slice_eco_950,period_ns,1.052
atu_slice_eco_950,power_mw,18.2369
atu_slice_eco_950,setup_slack_ns,0.0608
atu_slice_eco_950,synth_cells,18878
atu_slice_eco_950,timed_endpoints,16134
atu_slice_eco_950,wire_length_um,149910
atu_top,bench_chain_cycles_per_group,3
atu_top,bench_lane_ops_per_cycle,8
atu_top,bench_load_latency_cycles,6
atu_top,cell_area_um2,5711.13
atu_top,core_area_um2,124065
atu_top,die_area_um2,124894
atu_top,excepted_endpoints,408
atu_top,exceptions,6
atu_top,hold_slack_ns,0.006817
atu_top,max_delays_ns,1.176
atu_top,period_ns,1.176
atu_top,power_mw,142.295
atu_top,setup_slack_ns,0.18036
atu_top,synth_cells,24614
atu_top,timed_endpoints,19950
atu_top,wire_length_um,529080
atu_top_950,bench_chain_cycles_per_group,3
atu_top_950,bench_lane_ops_per_cycle,8
atu_top_950,bench_load_latency_cycles,6
atu_top_950,cell_area_um2,5711.13
atu_top_950,core_area_um2,124065
atu_top_950,die_area_um2,124894
atu_top_950,excepted_endpoints,408
atu_top_950,exceptions,6
atu_top_950,hold_slack_ns,0.006817
atu_top_950,max_delays_ns,1.052
atu_top_950,period_ns,1.052
atu_top_950,power_mw,158.538
atu_top_950,setup_slack_ns,0.05636
atu_top_950,synth_cells,24614
atu_top_950,timed_endpoints,19950
atu_top_950,wire_length_um,529080
atu_top_eco,bench_chain_cycles_per_group,3
atu_top_eco,bench_credit_first_quad_cycles,180
atu_top_eco,bench_credit_later_quad_cycles,177
atu_top_eco,bench_lane_ops_per_cycle,8
atu_top_eco,bench_load_latency_cycles,6
atu_top_eco,cell_area_um2,5755.37
atu_top_eco,core_area_um2,124065
atu_top_eco,die_area_um2,124894
atu_top_eco,excepted_endpoints,408
atu_top_eco,exceptions,6
atu_top_eco,hold_slack_ns,0.006237
atu_top_eco,max_delays_ns,1.176
atu_top_eco,period_ns,1.176
atu_top_eco,power_mw,142.592
atu_top_eco,setup_slack_ns,0.151192
atu_top_eco,synth_cells,25187
atu_top_eco,timed_endpoints,20098
atu_top_eco,wire_length_um,534814
atu_top_eco_950,bench_chain_cycles_per_group,3
atu_top_eco_950,bench_credit_first_quad_cycles,180
atu_top_eco_950,bench_credit_later_quad_cycles,177
atu_top_eco_950,bench_lane_ops_per_cycle,8
atu_top_eco_950,bench_load_latency_cycles,6
atu_top_eco_950,cell_area_um2,5755.37
atu_top_eco_950,core_area_um2,124065
atu_top_eco_950,die_area_um2,124894
atu_top_eco_950,excepted_endpoints,408
atu_top_eco_950,exceptions,6
atu_top_eco_950,hold_slack_ns,0.006237
atu_top_eco_950,max_delays_ns,1.052
atu_top_eco_950,period_ns,1.052
atu_top_eco_950,power_mw,158.869
atu_top_eco_950,setup_slack_ns,0.027192
atu_top_eco_950,synth_cells,25187
atu_top_eco_950,timed_endpoints,20098
atu_top_eco_950,wire_length_um,534814
