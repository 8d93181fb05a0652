name,figure,value
bega_bse,bench_cycles_per_vector,8
bega_bse,cell_area_um2,7886.86
bega_bse,cell_power_mw,10.8543
bega_bse,core_area_um2,25350.5
bega_bse,die_area_um2,26764.4
bega_bse,excepted_endpoints,0
bega_bse,exceptions,1
bega_bse,hold_slack_ns,0.008618
bega_bse,period_ns,1
bega_bse,power_mw,39.1942
bega_bse,setup_slack_ns,0.019453
bega_bse,synth_cells,43588
bega_bse,timed_endpoints,61850
bega_bse,wire_length_um,306807
bega_bse_256x128,bench_cycles_per_vector,8
bega_bse_256x128,cell_area_um2,7834.29
bega_bse_256x128,cell_power_mw,10.7132
bega_bse_256x128,core_area_um2,25350.5
bega_bse_256x128,die_area_um2,26764.4
bega_bse_256x128,excepted_endpoints,0
bega_bse_256x128,exceptions,1
bega_bse_256x128,hold_slack_ns,0.009208
bega_bse_256x128,period_ns,1
bega_bse_256x128,power_mw,33.4261
bega_bse_256x128,setup_slack_ns,0.022994
bega_bse_256x128,synth_cells,43500
bega_bse_256x128,timed_endpoints,61704
bega_bse_256x128,wire_length_um,310542
bega_bse_fast,bench_cycles_per_vector,8
bega_bse_fast,cell_area_um2,7946.86
bega_bse_fast,core_area_um2,25350.5
bega_bse_fast,die_area_um2,26764.4
bega_bse_fast,excepted_endpoints,0
bega_bse_fast,exceptions,1
bega_bse_fast,hold_slack_ns,0.008197
bega_bse_fast,period_ns,0.909
bega_bse_fast,power_mw,43.017
bega_bse_fast,setup_slack_ns,0.014659
bega_bse_fast,synth_cells,43945
bega_bse_fast,timed_endpoints,61850
bega_bse_fast,wire_length_um,318825
bega_bse_wide,bench_cycles_per_vector,8
bega_bse_wide,cell_area_um2,7885.67
bega_bse_wide,cell_power_mw,10.5666
bega_bse_wide,core_area_um2,25340.3
bega_bse_wide,die_area_um2,26754
bega_bse_wide,excepted_endpoints,0
bega_bse_wide,exceptions,1
bega_bse_wide,hold_slack_ns,0.005189
bega_bse_wide,period_ns,1
bega_bse_wide,power_mw,38.928
bega_bse_wide,setup_slack_ns,0.032879
bega_bse_wide,synth_cells,43588
bega_bse_wide,timed_endpoints,61850
bega_bse_wide,wire_length_um,315113
