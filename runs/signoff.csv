name,figure,value
txg,bench_completion_line_pct,100
txg,bench_payload_line_pct,100
txg,cell_area_um2,18107.7
txg,core_area_um2,73701
txg,die_area_um2,75391.7
txg,excepted_endpoints,304
txg,exceptions,14
txg,hold_slack_ns,-0.000722
txg,max_delays_ns,0.943
txg,period_ns,0.943
txg,power_mw,182.241
txg,setup_slack_ns,0.017838
txg,synth_cells,80507
txg,timed_endpoints,102262
txg,wire_length_um,1.32858e+06
