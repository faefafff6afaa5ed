name,figure,value
cse_tile,bench_events_per_kcycle,500
cse_tile,cell_area_um2,2984.29
cse_tile,core_area_um2,5056.46
cse_tile,die_area_um2,5213.11
cse_tile,excepted_endpoints,0
cse_tile,exceptions,2
cse_tile,hold_slack_ns,0.002598
cse_tile,period_ns,1
cse_tile,power_mw,5.4092
cse_tile,setup_slack_ns,0.124087
cse_tile,synth_cells,14213
cse_tile,timed_endpoints,24600
cse_tile,wire_length_um,124907
