name,figure,value
anteater_ime,bench_mb_cycles,544
anteater_ime,cell_area_um2,7889.12
anteater_ime,core_area_um2,139153
anteater_ime,die_area_um2,139968
anteater_ime,excepted_endpoints,80
anteater_ime,exceptions,4
anteater_ime,hold_slack_ns,0.007986
anteater_ime,period_ns,0.888889
anteater_ime,power_mw,235.312
anteater_ime,setup_slack_ns,0.004209
anteater_ime,synth_cells,40100
anteater_ime,timed_endpoints,47920
anteater_ime,wire_length_um,970198
ime_slice,bench_mb_cycles,544
ime_slice,cell_area_um2,5315.2
ime_slice,core_area_um2,13241.6
ime_slice,die_area_um2,13408.9
ime_slice,excepted_endpoints,0
ime_slice,exceptions,2
ime_slice,hold_slack_ns,0.008007
ime_slice,period_ns,0.888889
ime_slice,power_mw,26.1033
ime_slice,setup_slack_ns,0.007431
ime_slice,synth_cells,35733
ime_slice,timed_endpoints,16484
ime_slice,wire_length_um,301348
