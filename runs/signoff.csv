name,figure,value
upb_tile,bench_node_cycles,237
upb_tile,cell_area_um2,2517.88
upb_tile,core_area_um2,3589.25
upb_tile,die_area_um2,3589.25
upb_tile,excepted_endpoints,0
upb_tile,exceptions,2
upb_tile,hold_slack_ns,0.007332
upb_tile,period_ns,0.851
upb_tile,power_mw,6.87271
upb_tile,setup_slack_ns,0.017493
upb_tile,synth_cells,14549
upb_tile,timed_endpoints,10550
upb_tile,wire_length_um,124899
upb_tile-eco,bench_node_cycles,237
upb_tile-eco,cell_area_um2,2517.88
upb_tile-eco,core_area_um2,3589.25
upb_tile-eco,die_area_um2,3589.25
upb_tile-eco,excepted_endpoints,0
upb_tile-eco,exceptions,2
upb_tile-eco,hold_slack_ns,0.007332
upb_tile-eco,period_ns,0.851
upb_tile-eco,power_mw,6.80748
upb_tile-eco,setup_slack_ns,0.006549
upb_tile-eco,synth_cells,14549
upb_tile-eco,timed_endpoints,10550
upb_tile-eco,wire_length_um,124899
upb_top,bench_leaf_latency_cycles,248
upb_top,bench_node_interval_cycles,19
upb_top,bench_tiles,12
upb_top,cell_area_um2,12205.4
upb_top,core_area_um2,79291.4
upb_top,die_area_um2,112183
upb_top,excepted_endpoints,28
upb_top,exceptions,9
upb_top,hold_slack_ns,0.011458
upb_top,max_delays_ns,2.553
upb_top,node_interval_x_tiles,228
upb_top,period_ns,0.851
upb_top,power_mw,216.27
upb_top,setup_slack_ns,0.020503
upb_top,synth_cells,66142
upb_top,timed_endpoints,69526
upb_top,wire_length_um,1.26224e+06
upb_top-eco,bench_leaf_latency_cycles,248
upb_top-eco,bench_node_interval_cycles,19
upb_top-eco,bench_tiles,12
upb_top-eco,cell_area_um2,11954.7
upb_top-eco,core_area_um2,79291.4
upb_top-eco,die_area_um2,112183
upb_top-eco,excepted_endpoints,28
upb_top-eco,exceptions,9
upb_top-eco,hold_slack_ns,0.004424
upb_top-eco,max_delays_ns,2.553
upb_top-eco,node_interval_x_tiles,228
upb_top-eco,period_ns,0.851
upb_top-eco,power_mw,214.817
upb_top-eco,setup_slack_ns,0.004986
upb_top-eco,synth_cells,64427
upb_top-eco,timed_endpoints,69526
upb_top-eco,wire_length_um,1.24896e+06
