name,figure,value
txg,bench_completion_line_pct,100
txg,bench_payload_line_pct,100
txg,bench_short_completion_line_pct,90.53
txg,bench_short_payload_line_pct,90.72
txg,cell_area_um2,18254.1
txg,core_area_um2,73701
txg,die_area_um2,75391.7
txg,excepted_endpoints,304
txg,exceptions,14
txg,hold_slack_ns,0.011287
txg,max_delays_ns,0.943
txg,period_ns,0.943
txg,power_mw,182.296
txg,setup_slack_ns,0.007704
txg,synth_cells,85544
txg,timed_endpoints,109438
txg,wire_length_um,1.53886e+06
