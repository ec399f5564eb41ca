name,figure,value
anteater_ime,bench_mb_cycles,544
anteater_ime,cell_area_um2,7676.54
anteater_ime,core_area_um2,139153
anteater_ime,die_area_um2,139968
anteater_ime,excepted_endpoints,80
anteater_ime,exceptions,4
anteater_ime,hold_slack_ns,-0.001601
anteater_ime,period_ns,0.888889
anteater_ime,power_mw,235.188
anteater_ime,setup_slack_ns,-0.009624
anteater_ime,synth_cells,40112
anteater_ime,timed_endpoints,47910
anteater_ime,wire_length_um,966840
ime_slice,bench_mb_cycles,544
ime_slice,cell_area_um2,5307.86
ime_slice,core_area_um2,13380.9
ime_slice,die_area_um2,13549.1
ime_slice,excepted_endpoints,0
ime_slice,exceptions,2
ime_slice,hold_slack_ns,0.007705
ime_slice,period_ns,0.888889
ime_slice,power_mw,26.0173
ime_slice,setup_slack_ns,0.008164
ime_slice,synth_cells,35733
ime_slice,timed_endpoints,16484
ime_slice,wire_length_um,298627
