name,figure,value
xpb_slice,bench_egress_flits_per_cycle,1
xpb_slice,bench_one_priority_flits_per_cycle,1
xpb_slice,bench_one_priority_mixed_flits_per_cycle,1
xpb_slice,bench_one_priority_restored_flits_per_cycle,1
xpb_slice,bench_workload_end_ns,4636.3
xpb_slice,bench_workload_start_ns,1813.3
xpb_slice,bench_zero_load_latency_cycles,9
xpb_slice,cell_area_um2,17781
xpb_slice,core_area_um2,50582.6
xpb_slice,die_area_um2,52572
xpb_slice,excepted_endpoints,308
xpb_slice,exceptions,16
xpb_slice,hold_slack_ns,0.00143
xpb_slice,max_delays_ns,35.082
xpb_slice,period_ns,0.941
xpb_slice,power_mw,60.17
xpb_slice,setup_slack_ns,0.0244
xpb_slice,synth_cells,100759
xpb_slice,timed_endpoints,102064
xpb_slice,wire_length_um,1.03723e+06
