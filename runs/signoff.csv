name,figure,value
pwc,bench_command_flush_cycles,5727
pwc,bench_cycles,30035
pwc,bench_flush_latency_cycles,46
pwc,bench_interleaved_beats_per_kcycle,1000
pwc,bench_partial_beats_per_kcycle,754
pwc,bench_probe_latency_cycles,4
pwc,bench_same_bank_beats_per_kcycle,610
pwc,cell_area_um2,9785.31
pwc,core_area_um2,31719.2
pwc,die_area_um2,33307.3
pwc,excepted_endpoints,3740
pwc,exceptions,17
pwc,hold_slack_ns,0.011126
pwc,max_delays_ns,20.95
pwc,period_ns,1
pwc,power_mw,123.232
pwc,setup_slack_ns,0.050797
pwc,synth_cells,55696
pwc,timed_endpoints,49667
pwc,wire_length_um,614909
pwc_1g2,bench_command_flush_cycles,6088
pwc_1g2,bench_cycles,30289
pwc_1g2,bench_flush_latency_cycles,46
pwc_1g2,bench_interleaved_beats_per_kcycle,1000
pwc_1g2,bench_partial_beats_per_kcycle,746
pwc_1g2,bench_probe_latency_cycles,4
pwc_1g2,bench_same_bank_beats_per_kcycle,610
pwc_1g2,cell_area_um2,8450.64
pwc_1g2,core_area_um2,31719.2
pwc_1g2,die_area_um2,33307.3
pwc_1g2,excepted_endpoints,3723
pwc_1g2,exceptions,17
pwc_1g2,hold_slack_ns,0.008228
pwc_1g2,max_delays_ns,19.942
pwc_1g2,period_ns,0.832
pwc_1g2,power_mw,145.573
pwc_1g2,setup_slack_ns,0.011052
pwc_1g2,synth_cells,46508
pwc_1g2,timed_endpoints,44106
pwc_1g2,wire_length_um,531930
pwc_e64,bench_command_flush_cycles,7352
pwc_e64,bench_cycles,30667
pwc_e64,bench_flush_latency_cycles,46
pwc_e64,bench_interleaved_beats_per_kcycle,1000
pwc_e64,bench_partial_beats_per_kcycle,754
pwc_e64,bench_probe_latency_cycles,4
pwc_e64,bench_same_bank_beats_per_kcycle,610
pwc_e64,cell_area_um2,13027.2
pwc_e64,core_area_um2,36557.9
pwc_e64,die_area_um2,38229.5
pwc_e64,hold_slack_ns,0.002752
pwc_e64,period_ns,1
pwc_e64,power_mw,127.94
pwc_e64,setup_slack_ns,0.043704
pwc_e64,synth_cells,76218
pwc_e64,wire_length_um,883905
pwc_eco,bench_command_flush_cycles,6059
pwc_eco,bench_cycles,30156
pwc_eco,bench_flush_latency_cycles,46
pwc_eco,bench_interleaved_beats_per_kcycle,1000
pwc_eco,bench_partial_beats_per_kcycle,744
pwc_eco,bench_probe_latency_cycles,4
pwc_eco,bench_same_bank_beats_per_kcycle,610
pwc_eco,cell_area_um2,8438.66
pwc_eco,core_area_um2,31719.2
pwc_eco,die_area_um2,33307.3
pwc_eco,excepted_endpoints,3744
pwc_eco,exceptions,17
pwc_eco,hold_slack_ns,0.009792
pwc_eco,max_delays_ns,20.95
pwc_eco,period_ns,1
pwc_eco,power_mw,121.234
pwc_eco,setup_slack_ns,0.024697
pwc_eco,synth_cells,47636
pwc_eco,timed_endpoints,44106
pwc_eco,wire_length_um,565490
pwc_metal,bench_command_flush_cycles,6059
pwc_metal,bench_cycles,30156
pwc_metal,bench_flush_latency_cycles,46
pwc_metal,bench_interleaved_beats_per_kcycle,1000
pwc_metal,bench_partial_beats_per_kcycle,744
pwc_metal,bench_probe_latency_cycles,4
pwc_metal,bench_same_bank_beats_per_kcycle,610
pwc_metal,cell_area_um2,8580.45
pwc_metal,core_area_um2,31719.2
pwc_metal,die_area_um2,33307.3
pwc_metal,excepted_endpoints,3753
pwc_metal,exceptions,17
pwc_metal,hold_slack_ns,0.010238
pwc_metal,max_delays_ns,20.95
pwc_metal,period_ns,1
pwc_metal,power_mw,121.242
pwc_metal,setup_slack_ns,0.024659
pwc_metal,synth_cells,47685
pwc_metal,timed_endpoints,44114
pwc_metal,wire_length_um,566522
pwc_spare,bench_command_flush_cycles,6059
pwc_spare,bench_cycles,30156
pwc_spare,bench_flush_latency_cycles,46
pwc_spare,bench_interleaved_beats_per_kcycle,1000
pwc_spare,bench_partial_beats_per_kcycle,744
pwc_spare,bench_probe_latency_cycles,4
pwc_spare,bench_same_bank_beats_per_kcycle,610
pwc_spare,cell_area_um2,8580.45
pwc_spare,core_area_um2,31719.2
pwc_spare,die_area_um2,33307.3
pwc_spare,excepted_endpoints,3744
pwc_spare,exceptions,17
pwc_spare,hold_slack_ns,0.009731
pwc_spare,max_delays_ns,20.95
pwc_spare,period_ns,1
pwc_spare,power_mw,121.24
pwc_spare,setup_slack_ns,0.024692
pwc_spare,synth_cells,47636
pwc_spare,timed_endpoints,44106
pwc_spare,wire_length_um,566223
