name,figure,value
quetta,bench_first_word_cycles,5
quetta,bench_load_cycles,1925
quetta,bench_plane_cycles,1920
quetta,cell_area_um2,971998
quetta,core_area_um2,1.29495e+07
quetta,die_area_um2,1.85782e+07
quetta,excepted_endpoints,116
quetta,exceptions,15
quetta,hold_slack_ns,0.137687
quetta,max_delays_ns,11.111
quetta,period_ns,11.111
quetta,power_mw,57.7459
quetta,setup_slack_ns,0.347259
quetta,synth_cells,31695
quetta,timed_endpoints,39638
quetta,wire_length_um,3.64837e+06
quetta_eco,bench_first_word_cycles,5
quetta_eco,bench_load_cycles,1926
quetta_eco,bench_plane_cycles,1920
quetta_eco,cell_area_um2,973360
quetta_eco,core_area_um2,1.29495e+07
quetta_eco,die_area_um2,1.85782e+07
quetta_eco,eco_changed_cells_pct,0.135968
quetta_eco,excepted_endpoints,116
quetta_eco,exceptions,15
quetta_eco,hold_slack_ns,0.079132
quetta_eco,max_delays_ns,11.111
quetta_eco,period_ns,11.111
quetta_eco,power_mw,57.8038
quetta_eco,setup_slack_ns,0.341943
quetta_eco,synth_cells,31744
quetta_eco,timed_endpoints,39673
quetta_eco,wire_length_um,3.67097e+06
