name,figure,value
saale_tile,bench_latency_cycles,45
saale_tile,bench_tracks_per_crossing,40
saale_tile,cell_area_um2,4126.15
saale_tile,core_area_um2,6330.05
saale_tile,die_area_um2,6503.85
saale_tile,excepted_endpoints,0
saale_tile,exceptions,2
saale_tile,hold_slack_ns,0.007954
saale_tile,period_ns,1
saale_tile,power_mw,11.2269
saale_tile,setup_slack_ns,0.009812
saale_tile,synth_cells,25212
saale_tile,timed_endpoints,13864
saale_tile,wire_length_um,127861
