name,figure,value
afc,bench_bist_cycles,65657
afc,bench_cmd_to_ar_cycles,13
afc,bench_cmd_to_ar_idle_cycles,19
afc,bench_cycles,25275
afc,bench_fit_axi_empty_cycles,3312
afc,bench_fit_beats_per_unit,954.5
afc,bench_fit_needed_beats_per_unit,870.5
afc,bench_fit_subblocks_per_kcycle,888.9
afc,bench_latency24_subblocks_per_kcycle,888.2
afc,bench_latency40_subblocks_per_kcycle,846.6
afc,bench_latency60_subblocks_per_kcycle,645.2
afc,bench_reset_first_accept_cycles,13
afc,bench_small_bi_bound_per_kcycle,749.3
afc,bench_small_bi_subblocks_per_kcycle,210.9
afc,bench_stripe7_cmd_to_ar_cycles,19
afc,bench_uniform_beats_per_unit,965.3
afc,cell_area_um2,8360.78
afc,core_area_um2,198305
afc,die_area_um2,201240
afc,excepted_endpoints,3654
afc,exceptions,12
afc,hold_slack_ns,0.008561
afc,max_delays_ns,0.943
afc,period_ns,0.943
afc,power_mw,299.381
afc,setup_slack_ns,0.005636
afc,synth_cells,42813
afc,timed_endpoints,72894
afc,wire_length_um,449692
afc_slice,bench_bist_cycles,65657
afc_slice,bench_cmd_to_ar_cycles,13
afc_slice,bench_cmd_to_ar_idle_cycles,19
afc_slice,bench_cycles,25275
afc_slice,bench_fit_axi_empty_cycles,3312
afc_slice,bench_fit_beats_per_unit,954.5
afc_slice,bench_fit_needed_beats_per_unit,870.5
afc_slice,bench_fit_subblocks_per_kcycle,888.9
afc_slice,bench_latency24_subblocks_per_kcycle,888.2
afc_slice,bench_latency40_subblocks_per_kcycle,846.6
afc_slice,bench_latency60_subblocks_per_kcycle,645.2
afc_slice,bench_reset_first_accept_cycles,13
afc_slice,bench_small_bi_bound_per_kcycle,749.3
afc_slice,bench_small_bi_subblocks_per_kcycle,210.9
afc_slice,bench_stripe7_cmd_to_ar_cycles,19
afc_slice,bench_uniform_beats_per_unit,965.3
afc_slice,cell_area_um2,4945.94
afc_slice,core_area_um2,19931.7
afc_slice,die_area_um2,20549.6
afc_slice,excepted_endpoints,0
afc_slice,exceptions,5
afc_slice,hold_slack_ns,0.009262
afc_slice,period_ns,0.943
afc_slice,power_mw,34.5897
afc_slice,setup_slack_ns,0.023039
afc_slice,synth_cells,28741
afc_slice,timed_endpoints,39595
afc_slice,wire_length_um,358346
