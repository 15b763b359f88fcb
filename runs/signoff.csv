name,figure,value
upb_tile,bench_node_cycles,237
upb_tile,cell_area_um2,2557.9
upb_tile,core_area_um2,3630.54
upb_tile,die_area_um2,3630.54
upb_tile,excepted_endpoints,0
upb_tile,exceptions,2
upb_tile,hold_slack_ns,0.009793
upb_tile,period_ns,0.851
upb_tile,power_mw,6.89265
upb_tile,setup_slack_ns,0.029443
upb_tile,synth_cells,15146
upb_tile,timed_endpoints,10226
upb_tile,wire_length_um,121130
