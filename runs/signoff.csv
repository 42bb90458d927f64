name,figure,value
srt_tile,bench_event_cycles,4
srt_tile,bench_latency_cycles,5
srt_tile,cell_area_um2,3698.79
srt_tile,core_area_um2,5600.47
srt_tile,die_area_um2,5832
srt_tile,excepted_endpoints,0
srt_tile,exceptions,2
srt_tile,hold_slack_ns,0.009615
srt_tile,period_ns,0.7407
srt_tile,power_mw,11.0904
srt_tile,setup_slack_ns,0.031811
srt_tile,synth_cells,19009
srt_tile,timed_endpoints,17574
srt_tile,wire_length_um,181301
srt_top,bench_event_cycles,4
srt_top,bench_latency_cycles,16
srt_top,cell_area_um2,14444
srt_top,core_area_um2,110731
srt_top,die_area_um2,112274
srt_top,excepted_endpoints,1492
srt_top,exceptions,8
srt_top,hold_slack_ns,0.008017
srt_top,max_delays_ns,0.6
srt_top,period_ns,0.7407
srt_top,power_mw,164.325
srt_top,setup_slack_ns,0.043994
srt_top,synth_cells,48478
srt_top,timed_endpoints,75074
srt_top,top_own_power_mw,75.6018
srt_top,wire_length_um,1.46149e+06
