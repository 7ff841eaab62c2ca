name,figure,value
oam_pipe,bench_beats_per_kcycle,1000
oam_pipe,bench_cycles,24438
oam_pipe,bench_latency_max_cycles,11
oam_pipe,bench_latency_min_cycles,11
oam_pipe,bench_traced_per_kcycle,500
oam_pipe,cell_area_um2,6316.87
oam_pipe,core_area_um2,25693.9
oam_pipe,die_area_um2,26434.4
oam_pipe,excepted_endpoints,0
oam_pipe,exceptions,0
oam_pipe,hold_slack_ns,0.008918
oam_pipe,period_ns,0.914286
oam_pipe,power_mw,64.0334
oam_pipe,setup_slack_ns,0.045785
oam_pipe,synth_cells,31839
oam_pipe,timed_endpoints,62020
oam_pipe,wire_length_um,393490
