name,figure,value
ucm_slice,bench_cycles,45366
ucm_slice,bench_cycles_per_hostname,11.62
ucm_slice,bench_latency_cycles_per_step,6
ucm_slice,bench_latency_fixed_cycles,17
ucm_slice,bench_longpath_cycles_per_hostname,13.4
ucm_slice,bench_longpath_node_steps_per_cycle,4.95
ucm_slice,bench_longpath_node_steps_per_pipe,0.825
ucm_slice,bench_node_steps_per_cycle,5.026
ucm_slice,bench_traffic_end_ns,48342.6
ucm_slice,bench_traffic_start_ns,40415.8
ucm_slice,bench_walk_pipes,6
ucm_slice,cell_area_um2,11903.7
ucm_slice,core_area_um2,77748.7
ucm_slice,die_area_um2,80243.7
ucm_slice,excepted_endpoints,8
ucm_slice,exceptions,6
ucm_slice,hold_slack_ns,0.003444
ucm_slice,max_delays_ns,1.06667
ucm_slice,node_steps_per_pipe,0.837667
ucm_slice,period_ns,1.06667
ucm_slice,power_mw,80.566
ucm_slice,setup_slack_ns,0.009766
ucm_slice,synth_cells,70477
ucm_slice,timed_endpoints,52566
ucm_slice,wire_length_um,845437
ucm_slice_eco,bench_cycles,45366
ucm_slice_eco,bench_cycles_per_hostname,11.62
ucm_slice_eco,bench_latency_cycles_per_step,6
ucm_slice_eco,bench_latency_fixed_cycles,17
ucm_slice_eco,bench_longpath_cycles_per_hostname,13.4
ucm_slice_eco,bench_longpath_node_steps_per_cycle,4.95
ucm_slice_eco,bench_longpath_node_steps_per_pipe,0.825
ucm_slice_eco,bench_node_steps_per_cycle,5.026
ucm_slice_eco,bench_traffic_end_ns,48342.6
ucm_slice_eco,bench_traffic_start_ns,40415.8
ucm_slice_eco,bench_walk_pipes,6
ucm_slice_eco,cell_area_um2,11944.5
ucm_slice_eco,core_area_um2,77748.7
ucm_slice_eco,die_area_um2,80243.7
ucm_slice_eco,eco_changed_cells_pct,0.478441
ucm_slice_eco,excepted_endpoints,8
ucm_slice_eco,exceptions,6
ucm_slice_eco,hold_slack_ns,0.002036
ucm_slice_eco,max_delays_ns,1.06667
ucm_slice_eco,node_steps_per_pipe,0.837667
ucm_slice_eco,period_ns,1.06667
ucm_slice_eco,power_mw,80.6036
ucm_slice_eco,setup_slack_ns,0.007268
ucm_slice_eco,synth_cells,70477
ucm_slice_eco,timed_endpoints,52566
ucm_slice_eco,wire_length_um,845862
