name,figure,value
cfs_encoder,bench_cycles,8809
cfs_encoder,bench_idle_end_ns,2542
cfs_encoder,bench_idle_start_ns,342
cfs_encoder,bench_latency_cycles,11
cfs_encoder,bench_line_setup_cycles,31
cfs_encoder,bench_line_setup_group0_cycles,31
cfs_encoder,bench_load_end_ns,8307
cfs_encoder,bench_load_start_ns,2542
cfs_encoder,bench_max_group_spread,10
cfs_encoder,bench_steered40_points_per_1024,1024
cfs_encoder,bench_unsteered_points_per_1024,1024
cfs_encoder,cell_area_um2,9623.69
cfs_encoder,core_area_um2,20678.4
cfs_encoder,die_area_um2,21342.2
cfs_encoder,excepted_endpoints,300
cfs_encoder,exceptions,10
cfs_encoder,hold_slack_ns,0.008617
cfs_encoder,max_delays_ns,10.943
cfs_encoder,period_ns,0.943
cfs_encoder,power_mw,18.9863
cfs_encoder,setup_slack_ns,-0.002577
cfs_encoder,synth_cells,69078
cfs_encoder,timed_endpoints,47526
cfs_encoder,wire_length_um,387213
