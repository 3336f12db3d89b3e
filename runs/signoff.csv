name,figure,value
nandina_slic,bench_slot_cycles,40960
nandina_slic,cell_area_um2,1.11068e+06
nandina_slic,core_area_um2,3.51709e+06
nandina_slic,die_area_um2,3.66506e+06
nandina_slic,excepted_endpoints,804
nandina_slic,exceptions,12
nandina_slic,hold_slack_ns,0.03036
nandina_slic,max_delays_ns,48.4005
nandina_slic,period_ns,8.4005
nandina_slic,power_mw,50.4457
nandina_slic,setup_slack_ns,0.157826
nandina_slic,synth_cells,36089
nandina_slic,timed_endpoints,42688
nandina_slic,wire_length_um,3.58244e+06
nandina_slic_eco,bench_slot_cycles,40960
nandina_slic_eco,cell_area_um2,1.11099e+06
nandina_slic_eco,core_area_um2,3.51709e+06
nandina_slic_eco,die_area_um2,3.66506e+06
nandina_slic_eco,eco_touched_share,0.00108031
nandina_slic_eco,excepted_endpoints,804
nandina_slic_eco,exceptions,12
nandina_slic_eco,hold_slack_ns,0.031644
nandina_slic_eco,max_delays_ns,48.138
nandina_slic_eco,period_ns,8.138
nandina_slic_eco,power_mw,52.0289
nandina_slic_eco,setup_slack_ns,0.017384
nandina_slic_eco,synth_cells,36089
nandina_slic_eco,timed_endpoints,42688
nandina_slic_eco,wire_length_um,3.58307e+06
nandina_slic_eco_metal1,bench_slot_cycles,40960
nandina_slic_eco_metal1,cell_area_um2,1.11099e+06
nandina_slic_eco_metal1,core_area_um2,3.51709e+06
nandina_slic_eco_metal1,die_area_um2,3.66506e+06
nandina_slic_eco_metal1,eco_touched_share,0
nandina_slic_eco_metal1,excepted_endpoints,804
nandina_slic_eco_metal1,exceptions,12
nandina_slic_eco_metal1,hold_slack_ns,0.031644
nandina_slic_eco_metal1,max_delays_ns,48.138
nandina_slic_eco_metal1,period_ns,8.138
nandina_slic_eco_metal1,power_mw,52.0289
nandina_slic_eco_metal1,setup_slack_ns,0.017384
nandina_slic_eco_metal1,synth_cells,36106
nandina_slic_eco_metal1,timed_endpoints,42688
nandina_slic_eco_metal1,wire_length_um,3.58406e+06
nandina_slic_metal1,bench_slot_cycles,40960
nandina_slic_metal1,cell_area_um2,1.11068e+06
nandina_slic_metal1,core_area_um2,3.51709e+06
nandina_slic_metal1,die_area_um2,3.66506e+06
nandina_slic_metal1,excepted_endpoints,804
nandina_slic_metal1,exceptions,12
nandina_slic_metal1,hold_slack_ns,0.030017
nandina_slic_metal1,max_delays_ns,48.4005
nandina_slic_metal1,period_ns,8.4005
nandina_slic_metal1,power_mw,50.4496
nandina_slic_metal1,setup_slack_ns,-0.037498
nandina_slic_metal1,synth_cells,36082
nandina_slic_metal1,timed_endpoints,42688
nandina_slic_metal1,wire_length_um,3.58346e+06
