name,figure,value
graupel_seq,bench_events_per_kcycle,505
graupel_seq,bench_grant_turnaround_ns,102.5
graupel_seq,bench_row_cycles,1590.8
graupel_seq,cell_area_um2,908301
graupel_seq,core_area_um2,3.09503e+06
graupel_seq,die_area_um2,3.13886e+06
graupel_seq,excepted_endpoints,1116
graupel_seq,exceptions,14
graupel_seq,hold_slack_ns,0.107095
graupel_seq,max_delays_ns,57.2727
graupel_seq,period_ns,7.2727
graupel_seq,power_mw,38.1257
graupel_seq,setup_slack_ns,0.433074
graupel_seq,synth_cells,27839
graupel_seq,timed_endpoints,46747
graupel_seq,wire_length_um,3.19095e+06
graupel_seq-v4,bench_events_per_kcycle,505
graupel_seq-v4,bench_grant_turnaround_ns,102.5
graupel_seq-v4,bench_row_cycles,1590.8
graupel_seq-v4,cell_area_um2,894281
graupel_seq-v4,core_area_um2,3.09503e+06
graupel_seq-v4,die_area_um2,3.13886e+06
graupel_seq-v4,excepted_endpoints,2660
graupel_seq-v4,exceptions,14
graupel_seq-v4,hold_slack_ns,0.115324
graupel_seq-v4,max_delays_ns,57.2727
graupel_seq-v4,period_ns,7.2727
graupel_seq-v4,power_mw,38.9442
graupel_seq-v4,setup_slack_ns,0.689659
graupel_seq-v4,synth_cells,26489
graupel_seq-v4,timed_endpoints,45667
graupel_seq-v4,wire_length_um,3.24656e+06
graupel_seq-w5,bench_events_per_kcycle,505
graupel_seq-w5,bench_grant_turnaround_ns,102.5
graupel_seq-w5,bench_row_cycles,1590.8
graupel_seq-w5,cell_area_um2,894281
graupel_seq-w5,core_area_um2,3.09503e+06
graupel_seq-w5,die_area_um2,3.13886e+06
graupel_seq-w5,excepted_endpoints,2660
graupel_seq-w5,exceptions,14
graupel_seq-w5,hold_slack_ns,0.115258
graupel_seq-w5,max_delays_ns,57.2727
graupel_seq-w5,period_ns,7.2727
graupel_seq-w5,power_mw,38.8532
graupel_seq-w5,setup_slack_ns,0.689277
graupel_seq-w5,synth_cells,26440
graupel_seq-w5,timed_endpoints,45603
graupel_seq-w5,wire_length_um,3.19036e+06
graupel_seq_160,bench_events_per_kcycle,505
graupel_seq_160,bench_grant_turnaround_ns,82.5
graupel_seq_160,bench_row_cycles,1844.3
graupel_seq_160,cell_area_um2,913893
graupel_seq_160,core_area_um2,3.09503e+06
graupel_seq_160,die_area_um2,3.13886e+06
graupel_seq_160,excepted_endpoints,1116
graupel_seq_160,exceptions,14
graupel_seq_160,hold_slack_ns,0.139267
graupel_seq_160,max_delays_ns,56.25
graupel_seq_160,period_ns,6.25
graupel_seq_160,power_mw,43.5367
graupel_seq_160,setup_slack_ns,0.073273
graupel_seq_160,synth_cells,27783
graupel_seq_160,timed_endpoints,46747
graupel_seq_160,wire_length_um,3.21812e+06
graupel_seq_lp,bench_events_per_kcycle,505
graupel_seq_lp,bench_grant_turnaround_ns,102.5
graupel_seq_lp,bench_row_cycles,1590.8
graupel_seq_lp,cell_area_um2,884671
graupel_seq_lp,core_area_um2,3.09503e+06
graupel_seq_lp,die_area_um2,3.13886e+06
graupel_seq_lp,excepted_endpoints,1124
graupel_seq_lp,exceptions,14
graupel_seq_lp,hold_slack_ns,0.117969
graupel_seq_lp,max_delays_ns,57.2727
graupel_seq_lp,period_ns,7.2727
graupel_seq_lp,power_mw,29.1834
graupel_seq_lp,setup_slack_ns,0.544591
graupel_seq_lp,synth_cells,24167
graupel_seq_lp,timed_endpoints,47449
graupel_seq_lp,wire_length_um,3.2246e+06
