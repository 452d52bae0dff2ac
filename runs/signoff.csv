name,figure,value
colgroup,bench_backlog_bunches,355
colgroup,bench_cycles,5156
colgroup,bench_cycles_per_record,4
colgroup,bench_hit_buffer_peak_words,197
colgroup,bench_latency_cycles,11
colgroup,cell_area_um2,214467
colgroup,core_area_um2,356817
colgroup,die_area_um2,366174
colgroup,excepted_endpoints,6322
colgroup,exceptions,16
colgroup,hold_slack_ns,0.032516
colgroup,max_delays_ns,50
colgroup,period_ns,12.475
colgroup,power_mw,9.49543
colgroup,setup_slack_ns,0.399652
colgroup,synth_cells,16664
colgroup,timed_endpoints,38425
colgroup,wire_length_um,856197
colgroup_d4,bench_backlog_bunches,356
colgroup_d4,bench_cycles,5222
colgroup_d4,bench_cycles_per_record,4
colgroup_d4,bench_hit_buffer_peak_words,188
colgroup_d4,bench_latency_cycles,11
colgroup_d4,cell_area_um2,319415
colgroup_d4,core_area_um2,543721
colgroup_d4,die_area_um2,553518
colgroup_d4,excepted_endpoints,8943
colgroup_d4,exceptions,16
colgroup_d4,hold_slack_ns,0.02796
colgroup_d4,max_delays_ns,50
colgroup_d4,period_ns,12.475
colgroup_d4,power_mw,10.539
colgroup_d4,setup_slack_ns,0.234182
colgroup_d4,synth_cells,24511
colgroup_d4,timed_endpoints,59193
colgroup_d4,wire_length_um,1.09624e+06
quokka_eoc,bench_backlog_bunches,355
quokka_eoc,bench_cycles,5156
quokka_eoc,bench_cycles_per_record,4
quokka_eoc,bench_hit_buffer_peak_words,197
quokka_eoc,bench_latency_cycles,11
quokka_eoc,cell_area_um2,569197
quokka_eoc,core_area_um2,5.96297e+06
quokka_eoc,die_area_um2,6.00119e+06
quokka_eoc,excepted_endpoints,17739
quokka_eoc,exceptions,16
quokka_eoc,hold_slack_ns,0.126219
quokka_eoc,max_delays_ns,50
quokka_eoc,period_ns,12.475
quokka_eoc,power_mw,122.226
quokka_eoc,setup_slack_ns,-0.05041
quokka_eoc,synth_cells,39539
quokka_eoc,timed_endpoints,90111
quokka_eoc,wire_length_um,3.66398e+06
quokka_eoc_d4,bench_backlog_bunches,356
quokka_eoc_d4,bench_cycles,5222
quokka_eoc_d4,bench_cycles_per_record,4
quokka_eoc_d4,bench_hit_buffer_peak_words,188
quokka_eoc_d4,bench_latency_cycles,11
quokka_eoc_d4,cell_area_um2,562019
quokka_eoc_d4,core_area_um2,6.72127e+06
quokka_eoc_d4,die_area_um2,6.75996e+06
quokka_eoc_d4,excepted_endpoints,17220
quokka_eoc_d4,exceptions,16
quokka_eoc_d4,hold_slack_ns,0.096299
quokka_eoc_d4,max_delays_ns,50
quokka_eoc_d4,period_ns,12.475
quokka_eoc_d4,power_mw,125.441
quokka_eoc_d4,setup_slack_ns,-0.051518
quokka_eoc_d4,synth_cells,39340
quokka_eoc_d4,timed_endpoints,89943
quokka_eoc_d4,wire_length_um,3.61477e+06
