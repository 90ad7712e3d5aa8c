name,figure,value
kufstein_gbx,bench_cycles,20761
kufstein_gbx,bench_row_latency_max,3
kufstein_gbx,bench_throughput_gbps,138.79
kufstein_gbx,cell_area_um2,12427.9
kufstein_gbx,core_area_um2,25043.2
kufstein_gbx,die_area_um2,26469.5
kufstein_gbx,excepted_endpoints,180
kufstein_gbx,exceptions,24
kufstein_gbx,hold_slack_ns,0.017526
kufstein_gbx,max_delays_ns,10.931
kufstein_gbx,period_ns,0.931
kufstein_gbx,power_mw,112.904
kufstein_gbx,setup_slack_ns,0.020056
kufstein_gbx,synth_cells,65134
kufstein_gbx,timed_endpoints,62479
kufstein_gbx,wire_length_um,466257
kufstein_gbx16,bench_cycles,21018
kufstein_gbx16,bench_row_latency_max,5
kufstein_gbx16,bench_rows_in_flight_max,17
kufstein_gbx16,bench_throughput_gbps,185.06
kufstein_gbx16,cell_area_um2,12688.8
kufstein_gbx16,core_area_um2,26060.4
kufstein_gbx16,die_area_um2,27514.5
kufstein_gbx16,excepted_endpoints,18057
kufstein_gbx16,exceptions,25
kufstein_gbx16,hold_slack_ns,0.012831
kufstein_gbx16,max_delays_ns,10.931
kufstein_gbx16,period_ns,0.931
kufstein_gbx16,power_mw,116.129
kufstein_gbx16,setup_slack_ns,0.049448
kufstein_gbx16,synth_cells,74194
kufstein_gbx16,timed_endpoints,74014
kufstein_gbx16,wire_length_um,531430
kufstein_gbx_1_2,bench_cycles,20761
kufstein_gbx_1_2,bench_row_latency_max,3
kufstein_gbx_1_2,bench_throughput_gbps,138.79
kufstein_gbx_1_2,cell_area_um2,10619.6
kufstein_gbx_1_2,core_area_um2,25043.2
kufstein_gbx_1_2,die_area_um2,26469.5
kufstein_gbx_1_2,excepted_endpoints,15199
kufstein_gbx_1_2,exceptions,25
kufstein_gbx_1_2,hold_slack_ns,0.00446
kufstein_gbx_1_2,max_delays_ns,10.931
kufstein_gbx_1_2,period_ns,0.931
kufstein_gbx_1_2,power_mw,109.192
kufstein_gbx_1_2,setup_slack_ns,0.050579
kufstein_gbx_1_2,synth_cells,62669
kufstein_gbx_1_2,timed_endpoints,62571
kufstein_gbx_1_2,wire_length_um,446734
kufstein_gbx_1_3,bench_cycles,20761
kufstein_gbx_1_3,bench_row_latency_max,3
kufstein_gbx_1_3,bench_throughput_gbps,138.79
kufstein_gbx_1_3,cell_area_um2,10647.3
kufstein_gbx_1_3,core_area_um2,25043.2
kufstein_gbx_1_3,die_area_um2,26469.5
kufstein_gbx_1_3,excepted_endpoints,15200
kufstein_gbx_1_3,exceptions,25
kufstein_gbx_1_3,hold_slack_ns,0.010104
kufstein_gbx_1_3,max_delays_ns,10.931
kufstein_gbx_1_3,period_ns,0.931
kufstein_gbx_1_3,power_mw,109.231
kufstein_gbx_1_3,setup_slack_ns,0.021115
kufstein_gbx_1_3,synth_cells,62371
kufstein_gbx_1_3,timed_endpoints,62575
kufstein_gbx_1_3,wire_length_um,449318
kufstein_gbx_1_4,bench_cycles,20761
kufstein_gbx_1_4,bench_row_latency_max,3
kufstein_gbx_1_4,bench_throughput_gbps,138.79
kufstein_gbx_1_4,cell_area_um2,10807.5
kufstein_gbx_1_4,core_area_um2,25043.2
kufstein_gbx_1_4,die_area_um2,26469.5
kufstein_gbx_1_4,excepted_endpoints,15215
kufstein_gbx_1_4,exceptions,25
kufstein_gbx_1_4,hold_slack_ns,0.015648
kufstein_gbx_1_4,max_delays_ns,10.931
kufstein_gbx_1_4,period_ns,0.931
kufstein_gbx_1_4,power_mw,109.384
kufstein_gbx_1_4,setup_slack_ns,0.004697
kufstein_gbx_1_4,synth_cells,62970
kufstein_gbx_1_4,timed_endpoints,62616
kufstein_gbx_1_4,wire_length_um,438737
kufstein_gbx_lane_lock_lost,bench_cycles,20761
kufstein_gbx_lane_lock_lost,bench_row_latency_max,3
kufstein_gbx_lane_lock_lost,bench_throughput_gbps,138.79
kufstein_gbx_lane_lock_lost,cell_area_um2,12449.2
kufstein_gbx_lane_lock_lost,core_area_um2,25043.2
kufstein_gbx_lane_lock_lost,die_area_um2,26469.5
kufstein_gbx_lane_lock_lost,excepted_endpoints,180
kufstein_gbx_lane_lock_lost,exceptions,24
kufstein_gbx_lane_lock_lost,hold_slack_ns,0.017526
kufstein_gbx_lane_lock_lost,max_delays_ns,10.931
kufstein_gbx_lane_lock_lost,period_ns,0.931
kufstein_gbx_lane_lock_lost,power_mw,112.96
kufstein_gbx_lane_lock_lost,setup_slack_ns,0.022293
kufstein_gbx_lane_lock_lost,synth_cells,64873
kufstein_gbx_lane_lock_lost,timed_endpoints,62575
kufstein_gbx_lane_lock_lost,wire_length_um,471633
