name,figure,value
imc,bench_term_rate_msps,983.04
imc,bench_window_end_ns,49250.5
imc,bench_window_start_ns,45083.8
imc,cell_area_um2,7150.19
imc,core_area_um2,22340.6
imc,die_area_um2,22340.6
imc,excepted_endpoints,17426
imc,exceptions,19
imc,hold_slack_ns,0.005273
imc,max_delays_ns,23.0345
imc,period_ns,1
imc,power_mw,70.6978
imc,setup_slack_ns,0.026329
imc,synth_cells,42349
imc,timed_endpoints,43439
imc,wire_length_um,288504
imc_1g1,bench_term_rate_msps,983.04
imc_1g1,bench_window_end_ns,49250.5
imc_1g1,bench_window_start_ns,45083.8
imc_1g1,cell_area_um2,7107.68
imc_1g1,core_area_um2,22340.6
imc_1g1,die_area_um2,22340.6
imc_1g1,excepted_endpoints,17454
imc_1g1,exceptions,19
imc_1g1,hold_slack_ns,0.00493
imc_1g1,max_delays_ns,22.9435
imc_1g1,period_ns,0.909
imc_1g1,power_mw,74.3809
imc_1g1,setup_slack_ns,0.018964
imc_1g1,synth_cells,41403
imc_1g1,timed_endpoints,43509
imc_1g1,wire_length_um,289302
imc_eco1,bench_term_rate_msps,983.04
imc_eco1,bench_window_end_ns,49250.5
imc_eco1,bench_window_start_ns,45083.8
imc_eco1,cell_area_um2,7122.39
imc_eco1,core_area_um2,22340.6
imc_eco1,die_area_um2,22340.6
imc_eco1,excepted_endpoints,17454
imc_eco1,exceptions,19
imc_eco1,hold_slack_ns,0.004859
imc_eco1,max_delays_ns,23.0345
imc_eco1,period_ns,1
imc_eco1,power_mw,70.532
imc_eco1,setup_slack_ns,0.020533
imc_eco1,synth_cells,41484
imc_eco1,timed_endpoints,43509
imc_eco1,wire_length_um,287293
imc_lp1,bench_term_rate_msps,983.04
imc_lp1,bench_window_end_ns,49250.5
imc_lp1,bench_window_start_ns,45083.8
imc_lp1,cell_area_um2,7127.48
imc_lp1,core_area_um2,22340.6
imc_lp1,die_area_um2,22340.6
imc_lp1,excepted_endpoints,17514
imc_lp1,exceptions,19
imc_lp1,hold_slack_ns,0.004568
imc_lp1,max_delays_ns,23.0345
imc_lp1,period_ns,1
imc_lp1,power_mw,55.7106
imc_lp1,setup_slack_ns,0.024217
imc_lp1,synth_cells,41634
imc_lp1,timed_endpoints,43629
imc_lp1,wire_length_um,287245
imc_slot2,bench_term_rate_msps,983.04
imc_slot2,bench_window_end_ns,49250.5
imc_slot2,bench_window_start_ns,45083.8
imc_slot2,cell_area_um2,7123.58
imc_slot2,core_area_um2,22937.7
imc_slot2,die_area_um2,22937.7
imc_slot2,excepted_endpoints,17454
imc_slot2,exceptions,19
imc_slot2,hold_slack_ns,0.005151
imc_slot2,max_delays_ns,23.0345
imc_slot2,period_ns,1
imc_slot2,power_mw,70.7152
imc_slot2,setup_slack_ns,0.020681
imc_slot2,synth_cells,41484
imc_slot2,timed_endpoints,43509
imc_slot2,wire_length_um,287181
