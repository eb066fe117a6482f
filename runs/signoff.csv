name,figure,value
horehound,bench_cycles,250954
horehound,bench_latency_cycles,12
horehound,bench_pixels_per_cycle,2
horehound,cell_area_um2,14200
horehound,core_area_um2,40352.8
horehound,die_area_um2,41442.2
horehound,excepted_endpoints,336
horehound,exceptions,8
horehound,hold_slack_ns,0.003017
horehound,max_delays_ns,0.943
horehound,period_ns,0.943
horehound,power_mw,81.681
horehound,setup_slack_ns,0.05201
horehound,synth_cells,87544
horehound,timed_endpoints,59558
horehound,wire_length_um,531687
