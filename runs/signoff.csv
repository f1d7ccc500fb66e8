name,figure,value
lane_group,bench_droop_stall_cycles,4
lane_group,bench_latency_cycles,16
lane_group,bench_passes_per_vector,1
lane_group,bench_stream_end_ns,3773.7
lane_group,bench_stream_start_ns,3336.6
lane_group,bench_vectors_per_cycle,1
lane_group,cell_area_um2,5217.96
lane_group,core_area_um2,10418.3
lane_group,die_area_um2,21513.1
lane_group,excepted_endpoints,0
lane_group,exceptions,2
lane_group,hold_slack_ns,0.009613
lane_group,period_ns,0.709
lane_group,power_mw,131.6
lane_group,setup_slack_ns,0.021832
lane_group,synth_cells,28282
lane_group,timed_endpoints,26688
lane_group,wire_length_um,205548
sfu,bench_droop_stall_cycles,4
sfu,bench_latency_cycles,16
sfu,bench_passes_per_vector,1
sfu,bench_stream_end_ns,3773.7
sfu,bench_stream_start_ns,3336.6
sfu,bench_vectors_per_cycle,1
sfu,cell_area_um2,6904.8
sfu,core_area_um2,110471
sfu,die_area_um2,110471
sfu,excepted_endpoints,430
sfu,exceptions,12
sfu,hold_slack_ns,0.009627
sfu,issue_efficiency,1
sfu,latency_excess_cycles,15
sfu,max_delays_ns,0.709
sfu,period_ns,0.709
sfu,power_mw,764.357
sfu,setup_slack_ns,0.000545
sfu,synth_cells,21428
sfu,timed_endpoints,36832
sfu,wire_length_um,1.10372e+06
