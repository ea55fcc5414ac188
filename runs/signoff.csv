name,figure,value
cfs_encoder,bench_bursty2_latency_cycles,12
cfs_encoder,bench_bursty2_steered40_points_per_1024,1024
cfs_encoder,bench_bursty2_unsteered_points_per_1024,1024
cfs_encoder,bench_bursty4_latency_cycles,12
cfs_encoder,bench_bursty4_steered40_points_per_1024,1024
cfs_encoder,bench_bursty4_unsteered_points_per_1024,1024
cfs_encoder,bench_bursty8_latency_cycles,12
cfs_encoder,bench_bursty8_steered40_points_per_1024,1024
cfs_encoder,bench_bursty8_unsteered_points_per_1024,1024
cfs_encoder,bench_cycles,8808
cfs_encoder,bench_idle_end_ns,2542
cfs_encoder,bench_idle_start_ns,342
cfs_encoder,bench_latency_cycles,12
cfs_encoder,bench_line_setup_cycles,31
cfs_encoder,bench_line_setup_group0_cycles,30
cfs_encoder,bench_load_end_ns,8306
cfs_encoder,bench_load_start_ns,2542
cfs_encoder,bench_max_group_spread,10
cfs_encoder,bench_paired_points_per_1024,885
cfs_encoder,bench_steered40_points_per_1024,1024
cfs_encoder,bench_unsteered_points_per_1024,1024
cfs_encoder,cell_area_um2,8682.68
cfs_encoder,core_area_um2,18054.9
cfs_encoder,die_area_um2,18675.3
cfs_encoder,excepted_endpoints,23352
cfs_encoder,exceptions,9
cfs_encoder,hold_slack_ns,0.007747
cfs_encoder,max_delays_ns,10.943
cfs_encoder,period_ns,0.943
cfs_encoder,power_mw,16.6407
cfs_encoder,setup_slack_ns,0.010546
cfs_encoder,synth_cells,53300
cfs_encoder,timed_endpoints,59164
cfs_encoder,wire_length_um,363228
cfs_slice,bench_bursty2_latency_cycles,12
cfs_slice,bench_bursty2_steered40_points_per_1024,1024
cfs_slice,bench_bursty2_unsteered_points_per_1024,1024
cfs_slice,bench_bursty4_latency_cycles,13
cfs_slice,bench_bursty4_steered40_points_per_1024,1024
cfs_slice,bench_bursty4_unsteered_points_per_1024,1024
cfs_slice,bench_bursty8_latency_cycles,14
cfs_slice,bench_bursty8_steered40_points_per_1024,1024
cfs_slice,bench_bursty8_unsteered_points_per_1024,1024
cfs_slice,bench_cycles,8807
cfs_slice,bench_idle_end_ns,2542
cfs_slice,bench_idle_start_ns,342
cfs_slice,bench_latency_cycles,12
cfs_slice,bench_line_setup_cycles,30
cfs_slice,bench_line_setup_group0_cycles,31
cfs_slice,bench_load_end_ns,8305
cfs_slice,bench_load_start_ns,2542
cfs_slice,bench_max_group_spread,10
cfs_slice,bench_paired_points_per_1024,895
cfs_slice,bench_steered40_points_per_1024,1024
cfs_slice,bench_unsteered_points_per_1024,1024
cfs_slice,cell_area_um2,13650.5
cfs_slice,core_area_um2,34076.8
cfs_slice,die_area_um2,34878.9
cfs_slice,excepted_endpoints,32834
cfs_slice,exceptions,9
cfs_slice,hold_slack_ns,-5.7e-05
cfs_slice,max_delays_ns,10.943
cfs_slice,period_ns,0.943
cfs_slice,power_mw,38.6436
cfs_slice,setup_slack_ns,-0.051511
cfs_slice,synth_cells,77684
cfs_slice,timed_endpoints,83207
cfs_slice,wire_length_um,698329
cfs_top,bench_cycles,8818
cfs_top,bench_idle_end_ns,2542
cfs_top,bench_idle_start_ns,342
cfs_top,bench_latency_cycles,12
cfs_top,bench_line_setup_cycles,32
cfs_top,bench_line_setup_group0_cycles,32
cfs_top,bench_load_end_ns,8315
cfs_top,bench_load_start_ns,2542
cfs_top,bench_max_group_spread,10
cfs_top,bench_steered40_points_per_1024,1022
cfs_top,bench_unsteered_points_per_1024,1024
cfs_top,cell_area_um2,2659.35
cfs_top,core_area_um2,395018
cfs_top,die_area_um2,397903
cfs_top,excepted_endpoints,336
cfs_top,exceptions,20
cfs_top,hold_slack_ns,0.008455
cfs_top,max_delays_ns,30.943
cfs_top,multicycles,3
cfs_top,period_ns,0.943
cfs_top,power_mw,209.443
cfs_top,setup_slack_ns,-0.018151
cfs_top,synth_cells,6588
cfs_top,timed_endpoints,12966
cfs_top,wire_length_um,843450
