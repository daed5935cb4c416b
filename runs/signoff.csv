name,figure,value
dingo_cpr,bench_symbols_per_cycle,8
dingo_cpr,cell_area_um2,7491.66
dingo_cpr,core_area_um2,35091.1
dingo_cpr,die_area_um2,101398
dingo_cpr,excepted_endpoints,8
dingo_cpr,exceptions,4
dingo_cpr,hold_slack_ns,0.004653
dingo_cpr,max_delays_ns,0.888889
dingo_cpr,period_ns,0.888889
dingo_cpr,power_mw,247.889
dingo_cpr,setup_slack_ns,0.067698
dingo_cpr,synth_cells,32391
dingo_cpr,timed_endpoints,41240
dingo_cpr,wire_length_um,746519
dingo_cpr_rev2,bench_symbols_per_cycle,8
dingo_cpr_rev2,cell_area_um2,7563.72
dingo_cpr_rev2,core_area_um2,35091.1
dingo_cpr_rev2,die_area_um2,101398
dingo_cpr_rev2,excepted_endpoints,8
dingo_cpr_rev2,exceptions,4
dingo_cpr_rev2,hold_slack_ns,0.002919
dingo_cpr_rev2,max_delays_ns,0.888889
dingo_cpr_rev2,period_ns,0.888889
dingo_cpr_rev2,power_mw,246.709
dingo_cpr_rev2,setup_slack_ns,0.009969
dingo_cpr_rev2,synth_cells,32418
dingo_cpr_rev2,timed_endpoints,41536
dingo_cpr_rev2,wire_length_um,750266
dingo_cpr_slips,bench_symbols_per_cycle,8
dingo_cpr_slips,cell_area_um2,7564.53
dingo_cpr_slips,core_area_um2,35091.1
dingo_cpr_slips,die_area_um2,101398
dingo_cpr_slips,excepted_endpoints,8
dingo_cpr_slips,exceptions,4
dingo_cpr_slips,hold_slack_ns,0.004391
dingo_cpr_slips,max_delays_ns,0.888889
dingo_cpr_slips,period_ns,0.888889
dingo_cpr_slips,power_mw,247.995
dingo_cpr_slips,setup_slack_ns,0.067787
dingo_cpr_slips,synth_cells,32418
dingo_cpr_slips,timed_endpoints,41408
dingo_cpr_slips,wire_length_um,759602
phase_tile,cell_area_um2,1931.34
phase_tile,core_area_um2,3355.38
phase_tile,die_area_um2,3616.42
phase_tile,excepted_endpoints,0
phase_tile,exceptions,2
phase_tile,hold_slack_ns,0.003614
phase_tile,period_ns,0.888889
phase_tile,power_mw,11.8762
phase_tile,setup_slack_ns,0.047624
phase_tile,synth_cells,13396
phase_tile,timed_endpoints,6488
phase_tile,wire_length_um,54565.2
