name,figure,value
iw_pipe,bench_cycles,2405
iw_pipe,bench_fan_refs_per_cycle,7.874
iw_pipe,bench_first_triangle_latency_cycles,14
iw_pipe,bench_instanced_strip_cycles_per_instance,3.125
iw_pipe,bench_instanced_strip_refs_per_cycle,1.92
iw_pipe,bench_list_refs_per_cycle,4.133
iw_pipe,bench_strip_refs_per_cycle,8.007
iw_pipe,bench_workload_begin_ns,419
iw_pipe,bench_workload_end_ns,1919
iw_pipe,bench_workload_refs_per_cycle,7.715
iw_pipe,cell_area_um2,4914.98
iw_pipe,core_area_um2,19747.8
iw_pipe,die_area_um2,20059.1
iw_pipe,excepted_endpoints,0
iw_pipe,exceptions,4
iw_pipe,hold_slack_ns,0.004624
iw_pipe,period_ns,1.111
iw_pipe,power_mw,44.173
iw_pipe,setup_slack_ns,9.9e-05
iw_pipe,synth_cells,31187
iw_pipe,timed_endpoints,18528
iw_pipe,wire_length_um,344014
