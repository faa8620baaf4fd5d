name,figure,value
link_slice,bench_backbone_latency_cycles,2
link_slice,bench_cycles,14615
link_slice,bench_degraded_hit_words_per_kcycle,2941.5
link_slice,bench_degraded_link_words_per_kcycle,3000
link_slice,bench_first_symbol_latency_cycles,9
link_slice,bench_hit_words_per_kcycle,3922
link_slice,bench_link_words_per_kcycle,4000
link_slice,cell_area_um2,223035
link_slice,core_area_um2,811636
link_slice,die_area_um2,827076
link_slice,excepted_endpoints,0
link_slice,exceptions,4
link_slice,hold_slack_ns,0.125938
link_slice,period_ns,7.142
link_slice,power_mw,20.3444
link_slice,setup_slack_ns,0.740766
link_slice,synth_cells,7246
link_slice,timed_endpoints,10726
link_slice,wire_length_um,712168
piautos_roc,bench_backbone_latency_cycles,2
piautos_roc,bench_cycles,14615
piautos_roc,bench_degraded_hit_words_per_kcycle,2941.5
piautos_roc,bench_degraded_link_words_per_kcycle,3000
piautos_roc,bench_first_symbol_latency_cycles,9
piautos_roc,bench_hit_words_per_kcycle,3922
piautos_roc,bench_link_words_per_kcycle,4000
piautos_roc,cell_area_um2,1.04655e+06
piautos_roc,core_area_um2,5.57297e+06
piautos_roc,die_area_um2,5.61706e+06
piautos_roc,excepted_endpoints,244
piautos_roc,exceptions,36
piautos_roc,hold_slack_ns,0.052491
piautos_roc,max_delays_ns,32.142
piautos_roc,period_ns,7.142
piautos_roc,power_mw,128.433
piautos_roc,setup_slack_ns,0.038741
piautos_roc,synth_cells,39576
piautos_roc,timed_endpoints,47348
piautos_roc,wire_length_um,7.19491e+06
piautos_roc-lock_filter,bench_backbone_latency_cycles,2
piautos_roc-lock_filter,bench_cycles,14615
piautos_roc-lock_filter,bench_degraded_hit_words_per_kcycle,2941.5
piautos_roc-lock_filter,bench_degraded_link_words_per_kcycle,3000
piautos_roc-lock_filter,bench_first_symbol_latency_cycles,9
piautos_roc-lock_filter,bench_hit_words_per_kcycle,3922
piautos_roc-lock_filter,bench_link_words_per_kcycle,4000
piautos_roc-lock_filter,cell_area_um2,973632
piautos_roc-lock_filter,core_area_um2,5.57297e+06
piautos_roc-lock_filter,die_area_um2,5.61706e+06
piautos_roc-lock_filter,excepted_endpoints,236
piautos_roc-lock_filter,exceptions,36
piautos_roc-lock_filter,hold_slack_ns,0.063237
piautos_roc-lock_filter,max_delays_ns,32.142
piautos_roc-lock_filter,period_ns,7.142
piautos_roc-lock_filter,power_mw,125.322
piautos_roc-lock_filter,setup_slack_ns,0.305565
piautos_roc-lock_filter,synth_cells,36704
piautos_roc-lock_filter,timed_endpoints,46832
piautos_roc-lock_filter,wire_length_um,6.95486e+06
