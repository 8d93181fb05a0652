name,figure,value
bega_bse,bench_cycles_per_vector,8
bega_bse,cell_area_um2,8153.37
bega_bse,core_area_um2,25350.5
bega_bse,die_area_um2,26764.4
bega_bse,excepted_endpoints,0
bega_bse,exceptions,1
bega_bse,hold_slack_ns,0.008596
bega_bse,period_ns,1
bega_bse,power_mw,45.1997
bega_bse,setup_slack_ns,0.025675
bega_bse,synth_cells,43547
bega_bse,timed_endpoints,61826
bega_bse,wire_length_um,302114
