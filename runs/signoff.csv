name,figure,value
atu_slice,bench_chain_cycles_per_group,3
atu_slice,bench_lane_ops_per_cycle,8
atu_slice,bench_load_latency_cycles,6
atu_slice,cell_area_um2,2930.52
atu_slice,core_area_um2,10353.2
atu_slice,die_area_um2,10609
atu_slice,excepted_endpoints,0
atu_slice,exceptions,2
atu_slice,hold_slack_ns,0.017565
atu_slice,period_ns,1.176
atu_slice,power_mw,19.3526
atu_slice,setup_slack_ns,0.031115
atu_slice,synth_cells,18412
atu_slice,timed_endpoints,16038
atu_slice,wire_length_um,134750
