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
afc,bench_small_bi_bound_per_kcycle,765.7
afc,bench_small_bi_subblocks_per_kcycle,218.6
afc,bench_stripe7_cmd_to_ar_cycles,19
afc,bench_uniform_beats_per_unit,965.3
afc,cell_area_um2,7557.59
afc,core_area_um2,195276
afc,die_area_um2,198187
afc,excepted_endpoints,3684
afc,exceptions,12
afc,hold_slack_ns,0.00588
afc,max_delays_ns,0.943
afc,period_ns,0.943
afc,power_mw,279.581
afc,setup_slack_ns,0.028856
afc,synth_cells,37320
afc,timed_endpoints,73362
afc,wire_length_um,437370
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
afc_slice,cell_area_um2,4741.66
afc_slice,core_area_um2,19685.1
afc_slice,die_area_um2,20299.1
afc_slice,excepted_endpoints,0
afc_slice,exceptions,5
afc_slice,hold_slack_ns,0.006067
afc_slice,period_ns,0.943
afc_slice,power_mw,32.9644
afc_slice,setup_slack_ns,0.019722
afc_slice,synth_cells,27487
afc_slice,timed_endpoints,39604
afc_slice,wire_length_um,331443
