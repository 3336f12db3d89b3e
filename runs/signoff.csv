name,figure,value
nandina_slic,bench_slot_cycles,40960
nandina_slic,cell_area_um2,1.01754e+06
nandina_slic,core_area_um2,3.51709e+06
nandina_slic,die_area_um2,3.66506e+06
nandina_slic,excepted_endpoints,804
nandina_slic,exceptions,12
nandina_slic,hold_slack_ns,-0.331155
nandina_slic,max_delays_ns,48.4005
nandina_slic,period_ns,8.4005
nandina_slic,power_mw,43.6756
nandina_slic,setup_slack_ns,-2.87221
nandina_slic,synth_cells,35792
nandina_slic,timed_endpoints,42300
nandina_slic,wire_length_um,3.42626e+06
