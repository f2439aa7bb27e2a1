name,figure,value
txs_sampler,bench_mixed_edge_pct_of_peak,80
txs_sampler,bench_peak_pct_of_peak,100
txs_sampler,bench_uncontended_latency_cycles,16
txs_sampler,bench_workload_end_ns,1469
txs_sampler,bench_workload_start_ns,1157
txs_sampler,cell_area_um2,13448.5
txs_sampler,core_area_um2,31843.2
txs_sampler,die_area_um2,32640.7
txs_sampler,excepted_endpoints,5370
txs_sampler,exceptions,20
txs_sampler,hold_slack_ns,0.005106
txs_sampler,max_delays_ns,14.7407
txs_sampler,period_ns,0.7407
txs_sampler,power_mw,54.7689
txs_sampler,setup_slack_ns,0.016147
txs_sampler,synth_cells,72915
txs_sampler,timed_endpoints,73273
txs_sampler,wire_length_um,644951
txs_sampler_eco,bench_mixed_edge_pct_of_peak,80
txs_sampler_eco,bench_peak_pct_of_peak,100
txs_sampler_eco,bench_uncontended_latency_cycles,16
txs_sampler_eco,bench_workload_end_ns,1469
txs_sampler_eco,bench_workload_start_ns,1157
txs_sampler_eco,cell_area_um2,13448.5
txs_sampler_eco,core_area_um2,31843.2
txs_sampler_eco,die_area_um2,32640.7
txs_sampler_eco,excepted_endpoints,5378
txs_sampler_eco,exceptions,20
txs_sampler_eco,hold_slack_ns,0.005106
txs_sampler_eco,max_delays_ns,14.7407
txs_sampler_eco,period_ns,0.7407
txs_sampler_eco,power_mw,54.7697
txs_sampler_eco,setup_slack_ns,0.01613
txs_sampler_eco,synth_cells,72845
txs_sampler_eco,timed_endpoints,73277
txs_sampler_eco,wire_length_um,645373
txs_sampler_l12,bench_mixed_edge_pct_of_peak,75
txs_sampler_l12,bench_peak_pct_of_peak,100
txs_sampler_l12,bench_uncontended_latency_cycles,16
txs_sampler_l12,bench_workload_end_ns,1372
txs_sampler_l12,bench_workload_start_ns,1157
txs_sampler_l12,cell_area_um2,19195.2
txs_sampler_l12,core_area_um2,39576.4
txs_sampler_l12,die_area_um2,40464.9
txs_sampler_l12,excepted_endpoints,5370
txs_sampler_l12,exceptions,20
txs_sampler_l12,hold_slack_ns,0.007506
txs_sampler_l12,max_delays_ns,14.7407
txs_sampler_l12,period_ns,0.7407
txs_sampler_l12,power_mw,55.9939
txs_sampler_l12,setup_slack_ns,0.012439
txs_sampler_l12,synth_cells,105427
txs_sampler_l12,timed_endpoints,94601
txs_sampler_l12,wire_length_um,1.04281e+06
