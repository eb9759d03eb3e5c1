name,figure,value
ironwork_pa,bench_cycles,2261
ironwork_pa,bench_fan_instances_whole_refs_per_cycle,7.998
ironwork_pa,bench_fan_instances_window_refs_per_cycle,8.001
ironwork_pa,bench_fan_refs_per_cycle,8.009
ironwork_pa,bench_first_triangle_latency_cycles,14
ironwork_pa,bench_instanced_strip_cycles_per_instance,3.125
ironwork_pa,bench_instanced_strip_refs_per_cycle,1.92
ironwork_pa,bench_list_refs_per_cycle,4.133
ironwork_pa,bench_short_strip_refs_per_cycle,7.5
ironwork_pa,bench_slot_shared_refs_per_cycle,4
ironwork_pa,bench_slot_stopped_refs_per_cycle,6
ironwork_pa,bench_strip_refs_per_cycle,8.007
ironwork_pa,bench_workload_begin_ns,315
ironwork_pa,bench_workload_end_ns,1793
ironwork_pa,bench_workload_refs_per_cycle,7.831
ironwork_pa,cell_area_um2,8916.75
ironwork_pa,core_area_um2,63874.5
ironwork_pa,die_area_um2,65039.5
ironwork_pa,excepted_endpoints,232
ironwork_pa,exceptions,15
ironwork_pa,hold_slack_ns,0.004141
ironwork_pa,max_delays_ns,1
ironwork_pa,period_ns,1.111
ironwork_pa,power_mw,116.163
ironwork_pa,setup_slack_ns,0.016359
ironwork_pa,synth_cells,54328
ironwork_pa,timed_endpoints,52756
ironwork_pa,wire_length_um,558366
ironwork_pa_940,bench_cycles,2261
ironwork_pa_940,bench_fan_instances_whole_refs_per_cycle,7.998
ironwork_pa_940,bench_fan_instances_window_refs_per_cycle,8.001
ironwork_pa_940,bench_fan_refs_per_cycle,8.009
ironwork_pa_940,bench_first_triangle_latency_cycles,14
ironwork_pa_940,bench_instanced_strip_cycles_per_instance,3.125
ironwork_pa_940,bench_instanced_strip_refs_per_cycle,1.92
ironwork_pa_940,bench_list_refs_per_cycle,4.133
ironwork_pa_940,bench_short_strip_refs_per_cycle,7.5
ironwork_pa_940,bench_slot_shared_refs_per_cycle,4
ironwork_pa_940,bench_slot_stopped_refs_per_cycle,6
ironwork_pa_940,bench_strip_refs_per_cycle,8.007
ironwork_pa_940,bench_workload_begin_ns,315
ironwork_pa_940,bench_workload_end_ns,1793
ironwork_pa_940,bench_workload_refs_per_cycle,7.831
ironwork_pa_940,cell_area_um2,8918.13
ironwork_pa_940,core_area_um2,63874.5
ironwork_pa_940,die_area_um2,65039.5
ironwork_pa_940,excepted_endpoints,232
ironwork_pa_940,exceptions,15
ironwork_pa_940,hold_slack_ns,0.004008
ironwork_pa_940,max_delays_ns,1
ironwork_pa_940,period_ns,1.064
ironwork_pa_940,power_mw,119.882
ironwork_pa_940,setup_slack_ns,0.010139
ironwork_pa_940,synth_cells,54328
ironwork_pa_940,timed_endpoints,52756
ironwork_pa_940,wire_length_um,558280
iw_pipe,bench_cycles,2261
iw_pipe,bench_fan_refs_per_cycle,8.009
iw_pipe,bench_first_triangle_latency_cycles,14
iw_pipe,bench_instanced_strip_cycles_per_instance,3.125
iw_pipe,bench_instanced_strip_refs_per_cycle,1.92
iw_pipe,bench_list_refs_per_cycle,4.133
iw_pipe,bench_slot_shared_refs_per_cycle,4
iw_pipe,bench_slot_stopped_refs_per_cycle,6
iw_pipe,bench_strip_refs_per_cycle,8.007
iw_pipe,bench_workload_begin_ns,315
iw_pipe,bench_workload_end_ns,1793
iw_pipe,bench_workload_refs_per_cycle,7.831
iw_pipe,cell_area_um2,4541.95
iw_pipe,core_area_um2,19747.8
iw_pipe,die_area_um2,20059.1
iw_pipe,excepted_endpoints,0
iw_pipe,exceptions,4
iw_pipe,hold_slack_ns,0.003346
iw_pipe,period_ns,1.111
iw_pipe,power_mw,43.6114
iw_pipe,setup_slack_ns,0.013883
iw_pipe,synth_cells,31187
iw_pipe,timed_endpoints,19114
iw_pipe,wire_length_um,342718
iw_pipe_940,bench_cycles,2261
iw_pipe_940,bench_fan_refs_per_cycle,8.009
iw_pipe_940,bench_first_triangle_latency_cycles,14
iw_pipe_940,bench_instanced_strip_cycles_per_instance,3.125
iw_pipe_940,bench_instanced_strip_refs_per_cycle,1.92
iw_pipe_940,bench_list_refs_per_cycle,4.133
iw_pipe_940,bench_slot_shared_refs_per_cycle,4
iw_pipe_940,bench_slot_stopped_refs_per_cycle,6
iw_pipe_940,bench_strip_refs_per_cycle,8.007
iw_pipe_940,bench_workload_begin_ns,315
iw_pipe_940,bench_workload_end_ns,1793
iw_pipe_940,bench_workload_refs_per_cycle,7.831
iw_pipe_940,cell_area_um2,4542.02
iw_pipe_940,core_area_um2,19747.8
iw_pipe_940,die_area_um2,20059.1
iw_pipe_940,excepted_endpoints,0
iw_pipe_940,exceptions,4
iw_pipe_940,hold_slack_ns,0.003793
iw_pipe_940,period_ns,1.064
iw_pipe_940,power_mw,45.0112
iw_pipe_940,setup_slack_ns,0.008553
iw_pipe_940,synth_cells,31187
iw_pipe_940,timed_endpoints,19114
iw_pipe_940,wire_length_um,342731
