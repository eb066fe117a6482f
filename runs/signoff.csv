name,figure,value
horehound,bench_cycles,250954
horehound,bench_latency_cycles,12
horehound,bench_pixels_per_cycle,2
horehound,cell_area_um2,14189.5
horehound,core_area_um2,40352.8
horehound,die_area_um2,41442.2
horehound,excepted_endpoints,336
horehound,exceptions,8
horehound,hold_slack_ns,0.000866
horehound,max_delays_ns,0.943
horehound,period_ns,0.943
horehound,power_mw,81.6493
horehound,setup_slack_ns,0.053466
horehound,synth_cells,87696
horehound,timed_endpoints,59558
horehound,wire_length_um,536928
horehound_eco,bench_cycles,250954
horehound_eco,bench_latency_cycles,12
horehound_eco,bench_pixels_per_cycle,2
horehound_eco,cell_area_um2,14196.3
horehound_eco,core_area_um2,40352.8
horehound_eco,die_area_um2,41442.2
horehound_eco,excepted_endpoints,336
horehound_eco,exceptions,8
horehound_eco,hold_slack_ns,0.003613
horehound_eco,max_delays_ns,0.943
horehound_eco,period_ns,0.943
horehound_eco,power_mw,82.055
horehound_eco,setup_slack_ns,0.019156
horehound_eco,synth_cells,87696
horehound_eco,timed_endpoints,59558
horehound_eco,wire_length_um,536982
horehound_rec,bench_cycles,250954
horehound_rec,bench_latency_cycles,12
horehound_rec,bench_pixels_per_cycle,2
horehound_rec,cell_area_um2,13535.1
horehound_rec,core_area_um2,40352.8
horehound_rec,die_area_um2,41442.2
horehound_rec,excepted_endpoints,336
horehound_rec,exceptions,8
horehound_rec,hold_slack_ns,0.00012
horehound_rec,max_delays_ns,0.943
horehound_rec,period_ns,0.943
horehound_rec,power_mw,79.068
horehound_rec,setup_slack_ns,0.030617
horehound_rec,standard_cell_power_mw,23.1943
horehound_rec,synth_cells,88152
horehound_rec,timed_endpoints,59558
horehound_rec,wire_length_um,515977
