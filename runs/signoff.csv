name,figure,value
gusty_ceq,bench_full_rate_end_ns,113179
gusty_ceq,bench_full_rate_start_ns,10791.2
gusty_ceq,bench_lane_latency_cycles,7
gusty_ceq,bench_refresh_cycles,3072
gusty_ceq,bench_throughput_msps,480.02
gusty_ceq,cell_area_um2,811365
gusty_ceq,core_area_um2,4.93152e+06
gusty_ceq,die_area_um2,5.12843e+06
gusty_ceq,excepted_endpoints,28394
gusty_ceq,exceptions,18
gusty_ceq,hold_slack_ns,0.111322
gusty_ceq,lane_latency_spread_cycles,0
gusty_ceq,max_delays_ns,20
gusty_ceq,period_ns,8.333
gusty_ceq,power_mw,147.516
gusty_ceq,setup_slack_ns,0.972896
gusty_ceq,synth_cells,33439
gusty_ceq,timed_endpoints,77009
gusty_ceq,wire_length_um,3.82722e+06
gusty_ceq-eco1,bench_lane_latency_cycles,7
gusty_ceq-eco1,bench_refresh_cycles,3072
gusty_ceq-eco1,bench_throughput_msps,480.02
gusty_ceq-eco1,cell_area_um2,774380
gusty_ceq-eco1,core_area_um2,4.93152e+06
gusty_ceq-eco1,die_area_um2,5.12843e+06
gusty_ceq-eco1,excepted_endpoints,8998
gusty_ceq-eco1,exceptions,17
gusty_ceq-eco1,hold_slack_ns,0.029261
gusty_ceq-eco1,lane_latency_spread_cycles,0
gusty_ceq-eco1,max_delays_ns,20
gusty_ceq-eco1,period_ns,8.333
gusty_ceq-eco1,power_mw,134.919
gusty_ceq-eco1,setup_slack_ns,0.536208
gusty_ceq-eco1,synth_cells,33809
gusty_ceq-eco1,timed_endpoints,67740
gusty_ceq-eco1,wire_length_um,3.59769e+06
gusty_ceq-eco2,bench_full_rate_end_ns,113179
gusty_ceq-eco2,bench_full_rate_start_ns,10791.2
gusty_ceq-eco2,bench_lane_latency_cycles,7
gusty_ceq-eco2,bench_refresh_cycles,3072
gusty_ceq-eco2,bench_throughput_msps,480.02
gusty_ceq-eco2,cell_area_um2,774738
gusty_ceq-eco2,core_area_um2,4.93152e+06
gusty_ceq-eco2,die_area_um2,5.12843e+06
gusty_ceq-eco2,excepted_endpoints,9042
gusty_ceq-eco2,exceptions,17
gusty_ceq-eco2,hold_slack_ns,0.09906
gusty_ceq-eco2,lane_latency_spread_cycles,0
gusty_ceq-eco2,max_delays_ns,20
gusty_ceq-eco2,period_ns,8.333
gusty_ceq-eco2,power_mw,146.947
gusty_ceq-eco2,setup_slack_ns,0.616617
gusty_ceq-eco2,synth_cells,32538
gusty_ceq-eco2,timed_endpoints,67552
gusty_ceq-eco2,wire_length_um,3.65607e+06
gusty_ceq_133,bench_full_rate_end_ns,102345
gusty_ceq_133,bench_full_rate_start_ns,10192.5
gusty_ceq_133,bench_lane_latency_cycles,7
gusty_ceq_133,bench_refresh_cycles,3072
gusty_ceq_133,bench_throughput_msps,533.33
gusty_ceq_133,cell_area_um2,811365
gusty_ceq_133,core_area_um2,4.93152e+06
gusty_ceq_133,die_area_um2,5.12843e+06
gusty_ceq_133,excepted_endpoints,28394
gusty_ceq_133,exceptions,18
gusty_ceq_133,hold_slack_ns,0.111322
gusty_ceq_133,lane_latency_spread_cycles,0
gusty_ceq_133,max_delays_ns,20
gusty_ceq_133,period_ns,7.5
gusty_ceq_133,power_mw,163.863
gusty_ceq_133,setup_slack_ns,0.139896
gusty_ceq_133,synth_cells,33439
gusty_ceq_133,timed_endpoints,77009
gusty_ceq_133,wire_length_um,3.82722e+06
