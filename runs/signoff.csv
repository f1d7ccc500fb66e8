name,figure,value
lane_group,bench_droop_stall_cycles,4
lane_group,bench_latency_cycles,16
lane_group,bench_passes_per_vector,1
lane_group,bench_stream_end_ns,3829.7
lane_group,bench_stream_start_ns,3392.6
lane_group,bench_vectors_per_cycle,1
lane_group,cell_area_um2,5217.96
lane_group,core_area_um2,10418.3
lane_group,die_area_um2,21513.1
lane_group,excepted_endpoints,0
lane_group,exceptions,2
lane_group,hold_slack_ns,0.009613
lane_group,period_ns,0.709
lane_group,power_mw,131.369
lane_group,setup_slack_ns,0.021832
lane_group,synth_cells,28282
lane_group,timed_endpoints,26688
lane_group,wire_length_um,205548
sfu,bench_droop_stall_cycles,4
sfu,bench_latency_cycles,16
sfu,bench_passes_per_vector,1
sfu,bench_stream_end_ns,3829.7
sfu,bench_stream_start_ns,3392.6
sfu,bench_vectors_per_cycle,1
sfu,cell_area_um2,7070.85
sfu,core_area_um2,110471
sfu,die_area_um2,110471
sfu,excepted_endpoints,430
sfu,exceptions,12
sfu,hold_slack_ns,0.006352
sfu,issue_efficiency,1
sfu,latency_excess_cycles,15
sfu,max_delays_ns,0.709
sfu,period_ns,0.709
sfu,power_mw,765.336
sfu,setup_slack_ns,0.007682
sfu,synth_cells,21545
sfu,timed_endpoints,37056
sfu,wire_length_um,1.12573e+06
