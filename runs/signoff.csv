name,figure,value
oam_pipe,bench_beats_per_kcycle,1000
oam_pipe,bench_cycles,25015
oam_pipe,bench_latency_max_cycles,11
oam_pipe,bench_latency_min_cycles,11
oam_pipe,bench_traced_per_kcycle,500
oam_pipe,cell_area_um2,6304.41
oam_pipe,core_area_um2,25693.9
oam_pipe,die_area_um2,26434.4
oam_pipe,excepted_endpoints,0
oam_pipe,exceptions,0
oam_pipe,hold_slack_ns,0.010143
oam_pipe,period_ns,0.914286
oam_pipe,power_mw,45.5669
oam_pipe,setup_slack_ns,0.045449
oam_pipe,synth_cells,31083
oam_pipe,timed_endpoints,63166
oam_pipe,wire_length_um,396775
oam_pipe_eco1,bench_beats_per_kcycle,1000
oam_pipe_eco1,bench_cycles,25015
oam_pipe_eco1,bench_latency_max_cycles,11
oam_pipe_eco1,bench_latency_min_cycles,11
oam_pipe_eco1,bench_traced_per_kcycle,500
oam_pipe_eco1,cell_area_um2,6252.08
oam_pipe_eco1,core_area_um2,25693.9
oam_pipe_eco1,die_area_um2,26434.4
oam_pipe_eco1,excepted_endpoints,0
oam_pipe_eco1,exceptions,0
oam_pipe_eco1,hold_slack_ns,0.010386
oam_pipe_eco1,period_ns,0.914286
oam_pipe_eco1,power_mw,63.4723
oam_pipe_eco1,setup_slack_ns,0.060943
oam_pipe_eco1,synth_cells,31726
oam_pipe_eco1,timed_endpoints,62464
oam_pipe_eco1,wire_length_um,393051
oam_stamper,bench_beats_per_kcycle,1000
oam_stamper,bench_cycles,25015
oam_stamper,bench_latency_max_cycles,11
oam_stamper,bench_latency_min_cycles,11
oam_stamper,bench_traced_per_kcycle,500
oam_stamper,cell_area_um2,1511.03
oam_stamper,core_area_um2,142672
oam_stamper,die_area_um2,142969
oam_stamper,excepted_endpoints,727
oam_stamper,exceptions,20
oam_stamper,hold_slack_ns,0.015824
oam_stamper,latency_spread_cycles,0
oam_stamper,max_delays_ns,14.9143
oam_stamper,period_ns,6.4
oam_stamper,power_mw,191.591
oam_stamper,setup_slack_ns,0.036791
oam_stamper,synth_cells,4168
oam_stamper,timed_endpoints,18089
oam_stamper,wire_length_um,191978
oam_stamper_eco1,bench_beats_per_kcycle,1000
oam_stamper_eco1,bench_cycles,25015
oam_stamper_eco1,bench_latency_max_cycles,11
oam_stamper_eco1,bench_latency_min_cycles,11
oam_stamper_eco1,bench_traced_per_kcycle,500
oam_stamper_eco1,cell_area_um2,1448.29
oam_stamper_eco1,core_area_um2,142820
oam_stamper_eco1,die_area_um2,142969
oam_stamper_eco1,excepted_endpoints,871
oam_stamper_eco1,exceptions,20
oam_stamper_eco1,hold_slack_ns,0.017784
oam_stamper_eco1,latency_spread_cycles,0
oam_stamper_eco1,max_delays_ns,14.9143
oam_stamper_eco1,period_ns,6.4
oam_stamper_eco1,power_mw,262.199
oam_stamper_eco1,setup_slack_ns,0.023587
oam_stamper_eco1,synth_cells,4579
oam_stamper_eco1,timed_endpoints,18052
oam_stamper_eco1,wire_length_um,194674
