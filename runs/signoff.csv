name,figure,value
xbar_tile,bench_min_output_gbps,12
xbar_tile,cell_area_um2,5857.47
xbar_tile,core_area_um2,9932.04
xbar_tile,die_area_um2,10238.8
xbar_tile,excepted_endpoints,12372
xbar_tile,exceptions,8
xbar_tile,hold_slack_ns,0.00455
xbar_tile,max_delays_ns,1
xbar_tile,multicycles,1
xbar_tile,period_ns,1
xbar_tile,power_mw,14.5504
xbar_tile,setup_slack_ns,0.007419
xbar_tile,synth_cells,33160
xbar_tile,timed_endpoints,43098
xbar_tile,wire_length_um,226138
xbar_top,bench_cycles,2485
xbar_top,bench_min_output_gbps,12.019
xbar_top,bench_traffic_end_ns,2085
xbar_top,bench_traffic_start_ns,537
xbar_top,cell_area_um2,4696.48
xbar_top,core_area_um2,161197
xbar_top,die_area_um2,162430
xbar_top,excepted_endpoints,14103
xbar_top,exceptions,19
xbar_top,hold_slack_ns,0.004286
xbar_top,max_delays_ns,3
xbar_top,multicycles,6
xbar_top,period_ns,1
xbar_top,power_mw,132.975
xbar_top,setup_slack_ns,-0.000188
xbar_top,synth_cells,10145
xbar_top,timed_endpoints,26604
xbar_top,wire_length_um,1.27333e+06
