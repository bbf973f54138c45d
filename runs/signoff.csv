name,figure,value
txg,bench_completion_line_pct,100
txg,bench_payload_line_pct,100
txg,bench_short_completion_line_pct,95.73
txg,bench_short_payload_line_pct,96.31
txg,cell_area_um2,19328.6
txg,core_area_um2,73701
txg,die_area_um2,75391.7
txg,excepted_endpoints,304
txg,exceptions,14
txg,hold_slack_ns,0.012121
txg,max_delays_ns,0.943
txg,period_ns,0.943
txg,power_mw,187.174
txg,setup_slack_ns,0.008001
txg,synth_cells,91523
txg,timed_endpoints,114534
txg,wire_length_um,1.59172e+06
