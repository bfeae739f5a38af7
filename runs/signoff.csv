name,figure,value
quetta,bench_first_word_cycles,5
quetta,bench_load_cycles,1925
quetta,bench_plane_cycles,1920
quetta,cell_area_um2,972613
quetta,core_area_um2,1.29495e+07
quetta,die_area_um2,1.85782e+07
quetta,excepted_endpoints,116
quetta,exceptions,15
quetta,hold_slack_ns,0.141532
quetta,max_delays_ns,11.111
quetta,period_ns,11.111
quetta,power_mw,57.7586
quetta,setup_slack_ns,0.384984
quetta,synth_cells,31695
quetta,timed_endpoints,39638
quetta,wire_length_um,3.64895e+06
