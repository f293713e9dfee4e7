name,figure,value
saale_tile,bench_latency_cycles,46
saale_tile,bench_tracks_per_crossing,40
saale_tile,cell_area_um2,4339.26
saale_tile,core_area_um2,6707.97
saale_tile,die_area_um2,6886.43
saale_tile,excepted_endpoints,0
saale_tile,exceptions,3
saale_tile,hold_slack_ns,0.006957
saale_tile,period_ns,1
saale_tile,power_mw,11.3825
saale_tile,setup_slack_ns,0.010161
saale_tile,synth_cells,25491
saale_tile,timed_endpoints,14666
saale_tile,wire_length_um,135322
