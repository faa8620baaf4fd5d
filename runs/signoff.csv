name,figure,value
link_slice,bench_backbone_latency_cycles,2
link_slice,bench_cycles,14615
link_slice,bench_degraded_hit_words_per_kcycle,2941.5
link_slice,bench_degraded_link_words_per_kcycle,3000
link_slice,bench_first_symbol_latency_cycles,9
link_slice,bench_hit_words_per_kcycle,3922
link_slice,bench_link_words_per_kcycle,4000
link_slice,cell_area_um2,219067
link_slice,core_area_um2,811636
link_slice,die_area_um2,827076
link_slice,excepted_endpoints,0
link_slice,exceptions,4
link_slice,hold_slack_ns,0.133072
link_slice,period_ns,7.142
link_slice,power_mw,19.7748
link_slice,setup_slack_ns,0.810544
link_slice,synth_cells,7282
link_slice,timed_endpoints,10622
link_slice,wire_length_um,757608
