name,figure,value
pusch_carrier,bench_cycles_per_re,2
pusch_carrier,bench_traffic_end_ns,15280.6
pusch_carrier,bench_traffic_start_ns,8113.5
pusch_carrier,cell_area_um2,7153.56
pusch_carrier,core_area_um2,21185.4
pusch_carrier,die_area_um2,22498.1
pusch_carrier,excepted_endpoints,0
pusch_carrier,exceptions,2
pusch_carrier,hold_slack_ns,0.013985
pusch_carrier,period_ns,0.889
pusch_carrier,power_mw,56.4594
pusch_carrier,setup_slack_ns,0.008177
pusch_carrier,synth_cells,44205
pusch_carrier,timed_endpoints,30422
pusch_carrier,wire_length_um,286492
pusch_carrier-1125,bench_cycles_per_re,2
pusch_carrier-1125,bench_discarded_slots,2
pusch_carrier-1125,bench_traffic_end_ns,15280.6
pusch_carrier-1125,bench_traffic_start_ns,8113.5
pusch_carrier-1125,cell_area_um2,7175.46
pusch_carrier-1125,core_area_um2,21185.4
pusch_carrier-1125,die_area_um2,22498.1
pusch_carrier-1125,excepted_endpoints,0
pusch_carrier-1125,exceptions,2
pusch_carrier-1125,hold_slack_ns,0.014475
pusch_carrier-1125,period_ns,0.889
pusch_carrier-1125,power_mw,56.1
pusch_carrier-1125,setup_slack_ns,0.060445
pusch_carrier-1125,synth_cells,44733
pusch_carrier-1125,timed_endpoints,30670
pusch_carrier-1125,wire_length_um,300365
pusch_carrier-1200,bench_cycles_per_re,2
pusch_carrier-1200,bench_discarded_slots,2
pusch_carrier-1200,bench_traffic_end_ns,14819.5
pusch_carrier-1200,bench_traffic_start_ns,8103.8
pusch_carrier-1200,cell_area_um2,7175.46
pusch_carrier-1200,core_area_um2,21185.4
pusch_carrier-1200,die_area_um2,22498.1
pusch_carrier-1200,excepted_endpoints,0
pusch_carrier-1200,exceptions,2
pusch_carrier-1200,hold_slack_ns,0.014475
pusch_carrier-1200,period_ns,0.833
pusch_carrier-1200,power_mw,59.8475
pusch_carrier-1200,setup_slack_ns,0.032645
pusch_carrier-1200,synth_cells,44733
pusch_carrier-1200,timed_endpoints,30670
pusch_carrier-1200,wire_length_um,300365
pusch_carrier-eco1,bench_cycles_per_re,2
pusch_carrier-eco1,bench_discarded_slots,2
pusch_carrier-eco1,bench_traffic_end_ns,15280.6
pusch_carrier-eco1,bench_traffic_start_ns,8113.5
pusch_carrier-eco1,cell_area_um2,7187.71
pusch_carrier-eco1,core_area_um2,21185.4
pusch_carrier-eco1,die_area_um2,22498.1
pusch_carrier-eco1,excepted_endpoints,0
pusch_carrier-eco1,exceptions,2
pusch_carrier-eco1,hold_slack_ns,0.013985
pusch_carrier-eco1,period_ns,0.889
pusch_carrier-eco1,power_mw,56.3361
pusch_carrier-eco1,setup_slack_ns,0.008374
pusch_carrier-eco1,synth_cells,44455
pusch_carrier-eco1,timed_endpoints,30458
pusch_carrier-eco1,wire_length_um,288352
pusch_top,bench_cycles_per_re,2
pusch_top,bench_traffic_end_ns,15280.6
pusch_top,bench_traffic_start_ns,8113.5
pusch_top,cell_area_um2,4014.63
pusch_top,core_area_um2,211900
pusch_top,die_area_um2,214405
pusch_top,excepted_endpoints,448
pusch_top,exceptions,14
pusch_top,hold_slack_ns,0.014174
pusch_top,max_delays_ns,6.278
pusch_top,multicycles,11
pusch_top,period_ns,0.889
pusch_top,power_mw,468.212
pusch_top,setup_slack_ns,0.043307
pusch_top,synth_cells,14906
pusch_top,timed_endpoints,20146
pusch_top,wire_length_um,493672
pusch_top-1125,bench_cycles_per_re,2
pusch_top-1125,bench_discarded_slots,2
pusch_top-1125,bench_traffic_end_ns,15280.6
pusch_top-1125,bench_traffic_start_ns,8113.5
pusch_top-1125,cell_area_um2,4406.05
pusch_top-1125,core_area_um2,211900
pusch_top-1125,die_area_um2,214405
pusch_top-1125,excepted_endpoints,362
pusch_top-1125,exceptions,16
pusch_top-1125,hold_slack_ns,0.013044
pusch_top-1125,max_delays_ns,6.278
pusch_top-1125,multicycles,13
pusch_top-1125,period_ns,0.889
pusch_top-1125,power_mw,497.284
pusch_top-1125,setup_slack_ns,0.078627
pusch_top-1125,synth_cells,16340
pusch_top-1125,timed_endpoints,23162
pusch_top-1125,wire_length_um,507056
pusch_top-1200,bench_cycles_per_re,2
pusch_top-1200,bench_discarded_slots,2
pusch_top-1200,bench_traffic_end_ns,14819.5
pusch_top-1200,bench_traffic_start_ns,8103.8
pusch_top-1200,cell_area_um2,4406.05
pusch_top-1200,core_area_um2,211900
pusch_top-1200,die_area_um2,214405
pusch_top-1200,excepted_endpoints,362
pusch_top-1200,exceptions,16
pusch_top-1200,hold_slack_ns,0.013044
pusch_top-1200,max_delays_ns,6.166
pusch_top-1200,multicycles,13
pusch_top-1200,period_ns,0.833
pusch_top-1200,power_mw,498.454
pusch_top-1200,setup_slack_ns,0.022627
pusch_top-1200,synth_cells,16340
pusch_top-1200,timed_endpoints,23162
pusch_top-1200,wire_length_um,507056
pusch_top-eco1,bench_cycles_per_re,2
pusch_top-eco1,bench_discarded_slots,2
pusch_top-eco1,bench_traffic_end_ns,15280.6
pusch_top-eco1,bench_traffic_start_ns,8113.5
pusch_top-eco1,cell_area_um2,4014.63
pusch_top-eco1,core_area_um2,211900
pusch_top-eco1,die_area_um2,214405
pusch_top-eco1,excepted_endpoints,448
pusch_top-eco1,exceptions,14
pusch_top-eco1,hold_slack_ns,0.014174
pusch_top-eco1,max_delays_ns,6.278
pusch_top-eco1,multicycles,11
pusch_top-eco1,period_ns,0.889
pusch_top-eco1,power_mw,466.978
pusch_top-eco1,setup_slack_ns,0.043307
pusch_top-eco1,synth_cells,14906
pusch_top-eco1,timed_endpoints,20146
pusch_top-eco1,wire_length_um,493672
pusch_top-eco2,bench_cycles_per_re,2
pusch_top-eco2,bench_discarded_slots,2
pusch_top-eco2,bench_traffic_end_ns,15280.6
pusch_top-eco2,bench_traffic_start_ns,8113.5
pusch_top-eco2,cell_area_um2,4027.83
pusch_top-eco2,core_area_um2,211900
pusch_top-eco2,die_area_um2,214405
pusch_top-eco2,excepted_endpoints,448
pusch_top-eco2,exceptions,14
pusch_top-eco2,hold_slack_ns,0.014223
pusch_top-eco2,max_delays_ns,6.278
pusch_top-eco2,multicycles,11
pusch_top-eco2,period_ns,0.889
pusch_top-eco2,power_mw,466.991
pusch_top-eco2,setup_slack_ns,0.042913
pusch_top-eco2,synth_cells,14906
pusch_top-eco2,timed_endpoints,20146
pusch_top-eco2,wire_length_um,493767
pusch_top-narrow,bench_cycles_per_re,2
pusch_top-narrow,bench_traffic_end_ns,15280.6
pusch_top-narrow,bench_traffic_start_ns,8113.5
pusch_top-narrow,cell_area_um2,4030.89
pusch_top-narrow,core_area_um2,207547
pusch_top-narrow,die_area_um2,210013
pusch_top-narrow,excepted_endpoints,448
pusch_top-narrow,exceptions,14
pusch_top-narrow,hold_slack_ns,0.003819
pusch_top-narrow,max_delays_ns,6.278
pusch_top-narrow,multicycles,11
pusch_top-narrow,period_ns,0.889
pusch_top-narrow,power_mw,468.333
pusch_top-narrow,setup_slack_ns,0.027388
pusch_top-narrow,synth_cells,14906
pusch_top-narrow,timed_endpoints,20146
pusch_top-narrow,wire_length_um,494170
pusch_top-narrow-1125,bench_cycles_per_re,2
pusch_top-narrow-1125,bench_discarded_slots,2
pusch_top-narrow-1125,bench_traffic_end_ns,15280.6
pusch_top-narrow-1125,bench_traffic_start_ns,8113.5
pusch_top-narrow-1125,cell_area_um2,4376.89
pusch_top-narrow-1125,core_area_um2,207547
pusch_top-narrow-1125,die_area_um2,210013
pusch_top-narrow-1125,excepted_endpoints,362
pusch_top-narrow-1125,exceptions,16
pusch_top-narrow-1125,hold_slack_ns,0.013108
pusch_top-narrow-1125,max_delays_ns,6.278
pusch_top-narrow-1125,multicycles,13
pusch_top-narrow-1125,period_ns,0.889
pusch_top-narrow-1125,power_mw,496.943
pusch_top-narrow-1125,setup_slack_ns,0.00949
pusch_top-narrow-1125,synth_cells,16340
pusch_top-narrow-1125,timed_endpoints,23162
pusch_top-narrow-1125,wire_length_um,534281
pusch_top-narrow-1200,bench_cycles_per_re,2
pusch_top-narrow-1200,bench_discarded_slots,2
pusch_top-narrow-1200,bench_traffic_end_ns,14819.5
pusch_top-narrow-1200,bench_traffic_start_ns,8103.8
pusch_top-narrow-1200,cell_area_um2,4376.89
pusch_top-narrow-1200,core_area_um2,207547
pusch_top-narrow-1200,die_area_um2,210013
pusch_top-narrow-1200,excepted_endpoints,362
pusch_top-narrow-1200,exceptions,16
pusch_top-narrow-1200,hold_slack_ns,0.013108
pusch_top-narrow-1200,max_delays_ns,6.166
pusch_top-narrow-1200,multicycles,13
pusch_top-narrow-1200,period_ns,0.833
pusch_top-narrow-1200,power_mw,498.095
pusch_top-narrow-1200,setup_slack_ns,0
pusch_top-narrow-1200,synth_cells,16340
pusch_top-narrow-1200,timed_endpoints,23162
pusch_top-narrow-1200,wire_length_um,534281
pusch_top-narrow-eco1,bench_cycles_per_re,2
pusch_top-narrow-eco1,bench_discarded_slots,2
pusch_top-narrow-eco1,bench_traffic_end_ns,15280.6
pusch_top-narrow-eco1,bench_traffic_start_ns,8113.5
pusch_top-narrow-eco1,cell_area_um2,4030.89
pusch_top-narrow-eco1,core_area_um2,207547
pusch_top-narrow-eco1,die_area_um2,210013
pusch_top-narrow-eco1,excepted_endpoints,448
pusch_top-narrow-eco1,exceptions,14
pusch_top-narrow-eco1,hold_slack_ns,0.003819
pusch_top-narrow-eco1,max_delays_ns,6.278
pusch_top-narrow-eco1,multicycles,11
pusch_top-narrow-eco1,period_ns,0.889
pusch_top-narrow-eco1,power_mw,467.093
pusch_top-narrow-eco1,setup_slack_ns,0.027775
pusch_top-narrow-eco1,synth_cells,14906
pusch_top-narrow-eco1,timed_endpoints,20146
pusch_top-narrow-eco1,wire_length_um,494170
pusch_top-narrow-eco2,bench_cycles_per_re,2
pusch_top-narrow-eco2,bench_discarded_slots,2
pusch_top-narrow-eco2,bench_traffic_end_ns,15280.6
pusch_top-narrow-eco2,bench_traffic_start_ns,8113.5
pusch_top-narrow-eco2,cell_area_um2,4044.77
pusch_top-narrow-eco2,core_area_um2,207547
pusch_top-narrow-eco2,die_area_um2,210013
pusch_top-narrow-eco2,excepted_endpoints,448
pusch_top-narrow-eco2,exceptions,14
pusch_top-narrow-eco2,hold_slack_ns,0.004619
pusch_top-narrow-eco2,max_delays_ns,6.278
pusch_top-narrow-eco2,multicycles,11
pusch_top-narrow-eco2,period_ns,0.889
pusch_top-narrow-eco2,power_mw,467.108
pusch_top-narrow-eco2,setup_slack_ns,0.027777
pusch_top-narrow-eco2,synth_cells,14906
pusch_top-narrow-eco2,timed_endpoints,20146
pusch_top-narrow-eco2,wire_length_um,494384
