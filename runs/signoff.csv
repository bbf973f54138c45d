name,figure,value
txg,bench_completion_line_pct,100
txg,bench_payload_line_pct,100
txg,bench_short_completion_line_pct,90.53
txg,bench_short_payload_line_pct,90.72
txg,cell_area_um2,18372
txg,core_area_um2,73701
txg,die_area_um2,75391.7
txg,excepted_endpoints,304
txg,exceptions,14
txg,hold_slack_ns,0.012145
txg,max_delays_ns,0.943
txg,period_ns,0.943
txg,power_mw,183.747
txg,setup_slack_ns,0.005091
txg,synth_cells,86409
txg,timed_endpoints,110142
txg,wire_length_um,1.63685e+06
