name,figure,value
pusch_carrier,bench_cycles_per_re,2
pusch_carrier,bench_traffic_end_ns,15280.6
pusch_carrier,bench_traffic_start_ns,8113.5
pusch_carrier,cell_area_um2,7131.37
pusch_carrier,core_area_um2,21185.4
pusch_carrier,die_area_um2,22498.1
pusch_carrier,excepted_endpoints,0
pusch_carrier,exceptions,2
pusch_carrier,hold_slack_ns,0.012882
pusch_carrier,period_ns,0.889
pusch_carrier,power_mw,56.425
pusch_carrier,setup_slack_ns,0.025879
pusch_carrier,synth_cells,44226
pusch_carrier,timed_endpoints,30114
pusch_carrier,wire_length_um,293737
