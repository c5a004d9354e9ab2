name,figure,value
rap_port,bench_burst_all_sets_probe_rate,0.686
rap_port,bench_burst_all_sets_rate,0.691
rap_port,bench_burst_eight_sets_rate,0.76
rap_port,bench_burst_four_banks_rate,1.001
rap_port,bench_burst_four_sets_rate,1.001
rap_port,bench_burst_line_rate,0.998
rap_port,bench_burst_random_banks_missed,5
rap_port,bench_burst_random_banks_rate,0.987
rap_port,bench_cycles,19318
rap_port,bench_remote_gbps,32
rap_port,bench_request_pin_latency_ns,12.73
rap_port,bench_return_latency_ns,10.937
rap_port,cell_area_um2,3835.33
rap_port,core_area_um2,6525.77
rap_port,die_area_um2,6879.89
rap_port,excepted_endpoints,118
rap_port,exceptions,7
rap_port,hold_slack_ns,0.007493
rap_port,max_delays_ns,4.722
rap_port,period_ns,1.111
rap_port,power_mw,8.72466
rap_port,setup_slack_ns,0.064646
rap_port,synth_cells,21835
rap_port,timed_endpoints,23394
rap_port,wire_length_um,132787
rap_top,bench_burst_all_sets_probe_rate,0.686
rap_top,bench_burst_all_sets_rate,0.691
rap_top,bench_burst_eight_sets_rate,0.76
rap_top,bench_burst_four_banks_rate,1.001
rap_top,bench_burst_four_sets_rate,1.001
rap_top,bench_burst_line_rate,0.998
rap_top,bench_burst_random_banks_missed,5
rap_top,bench_burst_random_banks_rate,0.987
rap_top,bench_cycles,19318
rap_top,bench_remote_gbps,32
rap_top,bench_request_pin_latency_ns,12.73
rap_top,bench_return_latency_ns,10.937
rap_top,cell_area_um2,10959.6
rap_top,core_area_um2,130394
rap_top,die_area_um2,131953
rap_top,excepted_endpoints,450
rap_top,exceptions,14
rap_top,hold_slack_ns,0.003469
rap_top,max_delays_ns,2.111
rap_top,period_ns,1.111
rap_top,power_mw,171.874
rap_top,setup_slack_ns,0
rap_top,synth_cells,51415
rap_top,timed_endpoints,56375
rap_top,wire_length_um,1.56797e+06
