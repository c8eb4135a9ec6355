name,figure,value
xpb_slice,bench_egress_flits_per_cycle,1
xpb_slice,bench_one_priority_flits_per_cycle,0.9987
xpb_slice,bench_one_priority_mixed_flits_per_cycle,1
xpb_slice,bench_one_priority_restored_flits_per_cycle,1
xpb_slice,bench_workload_end_ns,4525.3
xpb_slice,bench_workload_start_ns,1702.3
xpb_slice,bench_zero_load_latency_cycles,9
xpb_slice,cell_area_um2,17863.2
xpb_slice,core_area_um2,50582.6
xpb_slice,die_area_um2,52572
xpb_slice,excepted_endpoints,308
xpb_slice,exceptions,16
xpb_slice,hold_slack_ns,0.003096
xpb_slice,max_delays_ns,35.082
xpb_slice,period_ns,0.941
xpb_slice,power_mw,60.5504
xpb_slice,setup_slack_ns,0.014959
xpb_slice,synth_cells,101267
xpb_slice,timed_endpoints,101936
xpb_slice,wire_length_um,1.05852e+06
