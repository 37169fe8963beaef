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
afc,bench_small_bi_bound_per_kcycle,764.9
afc,bench_small_bi_subblocks_per_kcycle,218.6
afc,bench_stripe7_cmd_to_ar_cycles,19
afc,bench_uniform_beats_per_unit,965.3
afc,cell_area_um2,7726.38
afc,core_area_um2,194381
afc,die_area_um2,197287
afc,excepted_endpoints,3708
afc,exceptions,12
afc,hold_slack_ns,0.006459
afc,max_delays_ns,0.943
afc,period_ns,0.943
afc,power_mw,280.042
afc,setup_slack_ns,0.020649
afc,synth_cells,37764
afc,timed_endpoints,73374
afc,wire_length_um,443106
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
afc_slice,bench_small_bi_bound_per_kcycle,764.9
afc_slice,bench_small_bi_subblocks_per_kcycle,218.6
afc_slice,bench_stripe7_cmd_to_ar_cycles,19
afc_slice,bench_uniform_beats_per_unit,965.3
afc_slice,cell_area_um2,4683.3
afc_slice,core_area_um2,19574.9
afc_slice,die_area_um2,20187.1
afc_slice,excepted_endpoints,0
afc_slice,exceptions,5
afc_slice,hold_slack_ns,0.006042
afc_slice,period_ns,0.943
afc_slice,power_mw,33.0137
afc_slice,setup_slack_ns,0.024407
afc_slice,synth_cells,27227
afc_slice,timed_endpoints,39604
afc_slice,wire_length_um,324953
