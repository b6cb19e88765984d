name,figure,value
bbf,bench_cycles,43518
bbf,bench_outer_latency_cycles,14
bbf,bench_pass_cycles,245
bbf,bench_workload_end_ns,309289
bbf,bench_workload_start_ns,59839
bbf,cell_area_um2,835192
bbf,core_area_um2,1.91463e+06
bbf,die_area_um2,2.02031e+06
bbf,excepted_endpoints,4538
bbf,exceptions,11
bbf,hold_slack_ns,0.046546
bbf,max_delays_ns,7.5
bbf,period_ns,7.5
bbf,power_mw,41.0883
bbf,setup_slack_ns,0.469319
bbf,synth_cells,87013
bbf,timed_endpoints,28050
bbf,wire_length_um,2.40618e+06
bbf_axishold,bench_cycles,43518
bbf_axishold,bench_outer_latency_cycles,14
bbf_axishold,bench_pass_cycles,245
bbf_axishold,bench_workload_end_ns,309289
bbf_axishold,bench_workload_start_ns,59839
bbf_axishold,cell_area_um2,839886
bbf_axishold,core_area_um2,1.91463e+06
bbf_axishold,die_area_um2,2.02031e+06
bbf_axishold,excepted_endpoints,4546
bbf_axishold,exceptions,11
bbf_axishold,hold_slack_ns,0.047395
bbf_axishold,max_delays_ns,7.5
bbf_axishold,period_ns,7.5
bbf_axishold,power_mw,41.1295
bbf_axishold,setup_slack_ns,0.063159
bbf_axishold,synth_cells,87525
bbf_axishold,timed_endpoints,28074
bbf_axishold,wire_length_um,2.44899e+06
bbf_compact,bench_cycles,43518
bbf_compact,bench_outer_latency_cycles,14
bbf_compact,bench_pass_cycles,245
bbf_compact,bench_workload_end_ns,309289
bbf_compact,bench_workload_start_ns,59839
bbf_compact,cell_area_um2,836593
bbf_compact,core_area_um2,1.61874e+06
bbf_compact,die_area_um2,1.71603e+06
bbf_compact,excepted_endpoints,4550
bbf_compact,exceptions,11
bbf_compact,hold_slack_ns,0.053453
bbf_compact,max_delays_ns,7.5
bbf_compact,period_ns,7.5
bbf_compact,power_mw,41.6673
bbf_compact,setup_slack_ns,0.232398
bbf_compact,synth_cells,87525
bbf_compact,timed_endpoints,28076
bbf_compact,wire_length_um,2.3643e+06
bbf_fast,bench_cycles,44590
bbf_fast,bench_outer_latency_cycles,14
bbf_fast,bench_pass_cycles,245
bbf_fast,bench_workload_end_ns,280499
bbf_fast,bench_workload_start_ns,58722
bbf_fast,cell_area_um2,841619
bbf_fast,core_area_um2,1.61874e+06
bbf_fast,die_area_um2,1.71603e+06
bbf_fast,excepted_endpoints,4813
bbf_fast,exceptions,11
bbf_fast,hold_slack_ns,0.050773
bbf_fast,max_delays_ns,6.667
bbf_fast,period_ns,6.667
bbf_fast,power_mw,46.3026
bbf_fast,setup_slack_ns,0.242932
bbf_fast,synth_cells,87525
bbf_fast,timed_endpoints,33854
bbf_fast,wire_length_um,2.36355e+06
bbf_low_power,bench_cycles,44590
bbf_low_power,bench_outer_latency_cycles,14
bbf_low_power,bench_pass_cycles,245
bbf_low_power,bench_workload_end_ns,280499
bbf_low_power,bench_workload_start_ns,58722
bbf_low_power,cell_area_um2,836319
bbf_low_power,core_area_um2,1.61874e+06
bbf_low_power,die_area_um2,1.71603e+06
bbf_low_power,excepted_endpoints,4849
bbf_low_power,exceptions,11
bbf_low_power,hold_slack_ns,0.031861
bbf_low_power,max_delays_ns,6.667
bbf_low_power,period_ns,6.667
bbf_low_power,power_mw,30.2272
bbf_low_power,setup_slack_ns,0.073699
bbf_low_power,synth_cells,88700
bbf_low_power,timed_endpoints,33941
bbf_low_power,wire_length_um,2.42963e+06
