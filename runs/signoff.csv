name,figure,value
galeforce_pce,bench_bytes_per_cycle,32
galeforce_pce,bench_bytes_per_cycle_catchup,32
galeforce_pce,bench_bytes_per_cycle_clustered,31.542
galeforce_pce,bench_latency_cycles,20
galeforce_pce,cell_area_um2,13946.3
galeforce_pce,core_area_um2,46865.4
galeforce_pce,die_area_um2,48794.6
galeforce_pce,excepted_endpoints,217
galeforce_pce,exceptions,9
galeforce_pce,hold_slack_ns,0.008766
galeforce_pce,max_delays_ns,0.87
galeforce_pce,period_ns,0.87
galeforce_pce,power_mw,120.493
galeforce_pce,setup_slack_ns,0.023512
galeforce_pce,synth_cells,76625
galeforce_pce,timed_endpoints,84762
galeforce_pce,wire_length_um,700542
galeforce_pce_1_2,bench_bytes_per_cycle,32
galeforce_pce_1_2,bench_bytes_per_cycle_catchup,32
galeforce_pce_1_2,bench_bytes_per_cycle_clustered,31.542
galeforce_pce_1_2,bench_latency_cycles,20
galeforce_pce_1_2,cell_area_um2,14321.3
galeforce_pce_1_2,core_area_um2,46865.4
galeforce_pce_1_2,die_area_um2,48794.6
galeforce_pce_1_2,excepted_endpoints,217
galeforce_pce_1_2,exceptions,9
galeforce_pce_1_2,hold_slack_ns,0.011286
galeforce_pce_1_2,max_delays_ns,0.952
galeforce_pce_1_2,period_ns,0.952
galeforce_pce_1_2,power_mw,110.512
galeforce_pce_1_2,setup_slack_ns,0.032084
galeforce_pce_1_2,synth_cells,79450
galeforce_pce_1_2,timed_endpoints,84300
galeforce_pce_1_2,wire_length_um,711720
galeforce_pce_1_3,bench_bytes_per_cycle,32
galeforce_pce_1_3,bench_bytes_per_cycle_catchup,32
galeforce_pce_1_3,bench_bytes_per_cycle_clustered,31.542
galeforce_pce_1_3,bench_latency_cycles,20
galeforce_pce_1_3,cell_area_um2,13907.9
galeforce_pce_1_3,core_area_um2,46865.4
galeforce_pce_1_3,die_area_um2,48794.6
galeforce_pce_1_3,excepted_endpoints,217
galeforce_pce_1_3,exceptions,9
galeforce_pce_1_3,hold_slack_ns,0.010297
galeforce_pce_1_3,max_delays_ns,0.87
galeforce_pce_1_3,period_ns,0.87
galeforce_pce_1_3,power_mw,120.442
galeforce_pce_1_3,setup_slack_ns,0.025273
galeforce_pce_1_3,synth_cells,75709
galeforce_pce_1_3,timed_endpoints,84356
galeforce_pce_1_3,wire_length_um,692401
galeforce_pce_1_4,bench_bytes_per_cycle,32
galeforce_pce_1_4,bench_bytes_per_cycle_catchup,32
galeforce_pce_1_4,bench_bytes_per_cycle_clustered,31.542
galeforce_pce_1_4,bench_latency_cycles,20
galeforce_pce_1_4,cell_area_um2,13989.2
galeforce_pce_1_4,core_area_um2,46865.4
galeforce_pce_1_4,die_area_um2,48794.6
galeforce_pce_1_4,excepted_endpoints,217
galeforce_pce_1_4,exceptions,9
galeforce_pce_1_4,hold_slack_ns,0.010512
galeforce_pce_1_4,max_delays_ns,0.87
galeforce_pce_1_4,period_ns,0.87
galeforce_pce_1_4,power_mw,120.515
galeforce_pce_1_4,setup_slack_ns,0.043085
galeforce_pce_1_4,synth_cells,76708
galeforce_pce_1_4,timed_endpoints,84752
galeforce_pce_1_4,wire_length_um,696222
galeforce_pce_1_5,bench_bytes_per_cycle,32
galeforce_pce_1_5,bench_bytes_per_cycle_catchup,32
galeforce_pce_1_5,bench_bytes_per_cycle_clustered,31.542
galeforce_pce_1_5,bench_latency_cycles,20
galeforce_pce_1_5,cell_area_um2,14101.7
galeforce_pce_1_5,core_area_um2,46865.4
galeforce_pce_1_5,die_area_um2,48794.6
galeforce_pce_1_5,excepted_endpoints,217
galeforce_pce_1_5,exceptions,9
galeforce_pce_1_5,hold_slack_ns,0.009754
galeforce_pce_1_5,max_delays_ns,0.87
galeforce_pce_1_5,period_ns,0.87
galeforce_pce_1_5,power_mw,121.25
galeforce_pce_1_5,setup_slack_ns,0.029722
galeforce_pce_1_5,synth_cells,76603
galeforce_pce_1_5,timed_endpoints,84762
galeforce_pce_1_5,wire_length_um,701869
galeforce_pce_eco_1_1,bench_bytes_per_cycle,32
galeforce_pce_eco_1_1,bench_bytes_per_cycle_catchup,32
galeforce_pce_eco_1_1,bench_bytes_per_cycle_clustered,31.542
galeforce_pce_eco_1_1,bench_latency_cycles,20
galeforce_pce_eco_1_1,cell_area_um2,14923.2
galeforce_pce_eco_1_1,core_area_um2,46865.4
galeforce_pce_eco_1_1,die_area_um2,48794.6
galeforce_pce_eco_1_1,excepted_endpoints,241
galeforce_pce_eco_1_1,exceptions,10
galeforce_pce_eco_1_1,hold_slack_ns,0.00973
galeforce_pce_eco_1_1,max_delays_ns,0.952
galeforce_pce_eco_1_1,period_ns,0.952
galeforce_pce_eco_1_1,power_mw,110.875
galeforce_pce_eco_1_1,setup_slack_ns,0.046856
galeforce_pce_eco_1_1,synth_cells,79450
galeforce_pce_eco_1_1,timed_endpoints,68077
galeforce_pce_eco_1_1,wire_length_um,702613
galeforce_pce_eco_1_4_1,bench_bytes_per_cycle,32
galeforce_pce_eco_1_4_1,bench_bytes_per_cycle_catchup,32
galeforce_pce_eco_1_4_1,bench_bytes_per_cycle_clustered,31.542
galeforce_pce_eco_1_4_1,bench_latency_cycles,20
galeforce_pce_eco_1_4_1,cell_area_um2,13989.2
galeforce_pce_eco_1_4_1,core_area_um2,46865.4
galeforce_pce_eco_1_4_1,die_area_um2,48794.6
galeforce_pce_eco_1_4_1,excepted_endpoints,217
galeforce_pce_eco_1_4_1,exceptions,9
galeforce_pce_eco_1_4_1,hold_slack_ns,0.010512
galeforce_pce_eco_1_4_1,max_delays_ns,0.87
galeforce_pce_eco_1_4_1,period_ns,0.87
galeforce_pce_eco_1_4_1,power_mw,120.515
galeforce_pce_eco_1_4_1,setup_slack_ns,0.043085
galeforce_pce_eco_1_4_1,synth_cells,76614
galeforce_pce_eco_1_4_1,timed_endpoints,84752
galeforce_pce_eco_1_4_1,wire_length_um,696289
