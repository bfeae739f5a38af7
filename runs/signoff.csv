name,figure,value
quetta,bench_first_word_cycles,5
quetta,bench_load_cycles,1925
quetta,bench_plane_cycles,1920
quetta,cell_area_um2,972137
quetta,core_area_um2,1.29495e+07
quetta,die_area_um2,1.85782e+07
quetta,excepted_endpoints,116
quetta,exceptions,15
quetta,hold_slack_ns,0.144556
quetta,max_delays_ns,11.111
quetta,period_ns,11.111
quetta,power_mw,57.7384
quetta,setup_slack_ns,0.296577
quetta,synth_cells,31695
quetta,timed_endpoints,39638
quetta,wire_length_um,3.64854e+06
quetta_eco,bench_first_word_cycles,5
quetta_eco,bench_load_cycles,1926
quetta_eco,bench_plane_cycles,1920
quetta_eco,cell_area_um2,973500
quetta_eco,core_area_um2,1.29495e+07
quetta_eco,die_area_um2,1.85782e+07
quetta_eco,eco_changed_cells_pct,0.135962
quetta_eco,excepted_endpoints,116
quetta_eco,exceptions,15
quetta_eco,hold_slack_ns,0.079906
quetta_eco,max_delays_ns,11.111
quetta_eco,period_ns,11.111
quetta_eco,power_mw,57.7939
quetta_eco,setup_slack_ns,0.292554
quetta_eco,synth_cells,31744
quetta_eco,timed_endpoints,39673
quetta_eco,wire_length_um,3.67076e+06
