name,figure,value
phase_tile,bench_symbols_per_cycle,8
phase_tile,cell_area_um2,1989.4
phase_tile,core_area_um2,3433.42
phase_tile,die_area_um2,3696.79
phase_tile,excepted_endpoints,0
phase_tile,exceptions,2
phase_tile,hold_slack_ns,0.007282
phase_tile,period_ns,0.888889
phase_tile,power_mw,10.6547
phase_tile,setup_slack_ns,0.026433
phase_tile,synth_cells,13396
phase_tile,timed_endpoints,6488
phase_tile,wire_length_um,54296.9
