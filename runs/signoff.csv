name,figure,value
awka_dtf,bench_cycles,9722
awka_dtf,bench_drain_bytes_per_cycle,32
awka_dtf,bench_latency_cycles,12
awka_dtf,bench_records_per_cycle,4
awka_dtf,cell_area_um2,12354.3
awka_dtf,core_area_um2,32245.2
awka_dtf,core_aspect,1.29692
awka_dtf,die_area_um2,33828.5
awka_dtf,excepted_endpoints,3264
awka_dtf,exceptions,12
awka_dtf,hold_slack_ns,0.004524
awka_dtf,max_delays_ns,0.8
awka_dtf,period_ns,0.888888
awka_dtf,power_mw,83.3102
awka_dtf,setup_slack_ns,0.014902
awka_dtf,synth_cells,75686
awka_dtf,timed_endpoints,57432
awka_dtf,wire_length_um,624988
awka_dtf_b0,bench_cycles,9722
awka_dtf_b0,bench_drain_bytes_per_cycle,32
awka_dtf_b0,bench_latency_cycles,12
awka_dtf_b0,bench_records_per_cycle,4
awka_dtf_b0,cell_area_um2,12354.3
awka_dtf_b0,core_area_um2,32245.2
awka_dtf_b0,core_aspect,1.29692
awka_dtf_b0,die_area_um2,33828.5
awka_dtf_b0,excepted_endpoints,3264
awka_dtf_b0,exceptions,12
awka_dtf_b0,hold_slack_ns,0.004524
awka_dtf_b0,max_delays_ns,0.8
awka_dtf_b0,period_ns,0.888888
awka_dtf_b0,power_mw,83.3108
awka_dtf_b0,setup_slack_ns,0.014837
awka_dtf_b0,synth_cells,75076
awka_dtf_b0,timed_endpoints,57436
awka_dtf_b0,wire_length_um,625203
