name,figure,value
dingo_cpr,bench_symbols_per_cycle,8
dingo_cpr,cell_area_um2,7310.54
dingo_cpr,core_area_um2,35091.1
dingo_cpr,die_area_um2,102807
dingo_cpr,excepted_endpoints,8
dingo_cpr,exceptions,4
dingo_cpr,hold_slack_ns,0.002311
dingo_cpr,max_delays_ns,0.888889
dingo_cpr,period_ns,0.888889
dingo_cpr,power_mw,249.814
dingo_cpr,setup_slack_ns,0.048939
dingo_cpr,synth_cells,32430
dingo_cpr,timed_endpoints,41240
dingo_cpr,wire_length_um,738977
phase_tile,cell_area_um2,1989.4
phase_tile,core_area_um2,3433.42
phase_tile,die_area_um2,3696.79
phase_tile,excepted_endpoints,0
phase_tile,exceptions,2
phase_tile,hold_slack_ns,0.007282
phase_tile,period_ns,0.888889
phase_tile,power_mw,12.112
phase_tile,setup_slack_ns,0.026433
phase_tile,synth_cells,13396
phase_tile,timed_endpoints,6488
phase_tile,wire_length_um,54296.9
