name,figure,value
atu_slice,bench_chain_cycles_per_group,3
atu_slice,bench_lane_ops_per_cycle,8
atu_slice,bench_load_latency_cycles,6
atu_slice,cell_area_um2,3040.78
atu_slice,core_area_um2,10353.2
atu_slice,die_area_um2,10609
atu_slice,excepted_endpoints,0
atu_slice,exceptions,2
atu_slice,hold_slack_ns,0.015768
atu_slice,period_ns,1.176
atu_slice,power_mw,16.3008
atu_slice,setup_slack_ns,0.067007
atu_slice,synth_cells,18630
atu_slice,timed_endpoints,16134
atu_slice,wire_length_um,143275
atu_slice_eco,bench_chain_cycles_per_group,3
atu_slice_eco,bench_credit_first_quad_cycles,180
atu_slice_eco,bench_credit_later_quad_cycles,177
atu_slice_eco,bench_lane_ops_per_cycle,8
atu_slice_eco,bench_load_latency_cycles,6
atu_slice_eco,cell_area_um2,3041.97
atu_slice_eco,core_area_um2,10353.2
atu_slice_eco,die_area_um2,10609
atu_slice_eco,excepted_endpoints,0
atu_slice_eco,exceptions,2
atu_slice_eco,hold_slack_ns,0.015769
atu_slice_eco,period_ns,1.176
atu_slice_eco,power_mw,16.3024
atu_slice_eco,setup_slack_ns,0.064615
atu_slice_eco,synth_cells,18417
atu_slice_eco,timed_endpoints,16134
atu_slice_eco,wire_length_um,143372
atu_top,bench_chain_cycles_per_group,3
atu_top,bench_lane_ops_per_cycle,8
atu_top,bench_load_latency_cycles,6
atu_top,cell_area_um2,5950.2
atu_top,core_area_um2,124065
atu_top,die_area_um2,124894
atu_top,excepted_endpoints,404
atu_top,exceptions,6
atu_top,hold_slack_ns,0.004252
atu_top,max_delays_ns,1.176
atu_top,period_ns,1.176
atu_top,power_mw,141.932
atu_top,setup_slack_ns,0.077096
atu_top,synth_cells,24729
atu_top,timed_endpoints,19934
atu_top,wire_length_um,528611
atu_top_eco,bench_chain_cycles_per_group,3
atu_top_eco,bench_credit_first_quad_cycles,180
atu_top_eco,bench_credit_later_quad_cycles,177
atu_top_eco,bench_lane_ops_per_cycle,8
atu_top_eco,bench_load_latency_cycles,6
atu_top_eco,cell_area_um2,5994.17
atu_top_eco,core_area_um2,124065
atu_top_eco,die_area_um2,124894
atu_top_eco,excepted_endpoints,404
atu_top_eco,exceptions,6
atu_top_eco,hold_slack_ns,0.003313
atu_top_eco,max_delays_ns,1.176
atu_top_eco,period_ns,1.176
atu_top_eco,power_mw,142.195
atu_top_eco,setup_slack_ns,0.047171
atu_top_eco,synth_cells,24836
atu_top_eco,timed_endpoints,20082
atu_top_eco,wire_length_um,533758
