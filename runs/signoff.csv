name,figure,value
txg,bench_completion_line_pct,100
txg,bench_payload_line_pct,100
txg,bench_short_completion_line_pct,95.73
txg,bench_short_payload_line_pct,96.31
txg,cell_area_um2,18955.4
txg,core_area_um2,73701
txg,die_area_um2,75391.7
txg,excepted_endpoints,304
txg,exceptions,14
txg,hold_slack_ns,0.009802
txg,max_delays_ns,0.943
txg,period_ns,0.943
txg,power_mw,186.939
txg,setup_slack_ns,0.019154
txg,synth_cells,92043
txg,timed_endpoints,114598
txg,wire_length_um,1.57794e+06
