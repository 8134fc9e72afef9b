name,figure,value
mccall_ifu,bench_cycles,4013
mccall_ifu,bench_issue_ipc,2
mccall_ifu,bench_redirect_cycles,8
mccall_ifu,bench_single_issue_ipc,1
mccall_ifu,bench_single_thread_ipc,0.837
mccall_ifu,bench_workload_end_ns,4459
mccall_ifu,bench_workload_start_ns,1681
mccall_ifu,cell_area_um2,8110.39
mccall_ifu,core_area_um2,33550.3
mccall_ifu,die_area_um2,35151.6
mccall_ifu,excepted_endpoints,938
mccall_ifu,exceptions,16
mccall_ifu,hold_slack_ns,0.008577
mccall_ifu,max_delays_ns,1.111
mccall_ifu,period_ns,1.111
mccall_ifu,power_mw,48.0595
mccall_ifu,setup_slack_ns,0.065723
mccall_ifu,synth_cells,43830
mccall_ifu,timed_endpoints,96394
mccall_ifu,wire_length_um,477430
mccall_ifu_1000,bench_cycles,4013
mccall_ifu_1000,bench_issue_ipc,2
mccall_ifu_1000,bench_redirect_cycles,8
mccall_ifu_1000,bench_single_issue_ipc,1
mccall_ifu_1000,bench_single_thread_ipc,0.853
mccall_ifu_1000,bench_workload_end_ns,4014
mccall_ifu_1000,bench_workload_start_ns,1514
mccall_ifu_1000,cell_area_um2,8121.73
mccall_ifu_1000,core_area_um2,33550.3
mccall_ifu_1000,die_area_um2,35151.6
mccall_ifu_1000,excepted_endpoints,1002
mccall_ifu_1000,exceptions,16
mccall_ifu_1000,hold_slack_ns,0.007757
mccall_ifu_1000,max_delays_ns,1
mccall_ifu_1000,period_ns,1
mccall_ifu_1000,power_mw,49.7011
mccall_ifu_1000,power_scaled_memories_mw,53.7133
mccall_ifu_1000,setup_slack_ns,0.061317
mccall_ifu_1000,synth_cells,43649
mccall_ifu_1000,timed_endpoints,96394
mccall_ifu_1000,wire_length_um,485384
mccall_ifu_16k,bench_cycles,4013
mccall_ifu_16k,bench_issue_ipc,2
mccall_ifu_16k,bench_redirect_cycles,8
mccall_ifu_16k,bench_single_issue_ipc,1
mccall_ifu_16k,bench_single_thread_ipc,0.837
mccall_ifu_16k,bench_workload_end_ns,4459
mccall_ifu_16k,bench_workload_start_ns,1681
mccall_ifu_16k,cell_area_um2,8363.37
mccall_ifu_16k,core_area_um2,41137.5
mccall_ifu_16k,die_area_um2,42908.6
mccall_ifu_16k,excepted_endpoints,962
mccall_ifu_16k,exceptions,16
mccall_ifu_16k,hold_slack_ns,0.008268
mccall_ifu_16k,max_delays_ns,1.111
mccall_ifu_16k,period_ns,1.111
mccall_ifu_16k,power_mw,60.715
mccall_ifu_16k,setup_slack_ns,0.070078
mccall_ifu_16k,synth_cells,45805
mccall_ifu_16k,timed_endpoints,98946
mccall_ifu_16k,wire_length_um,546847
