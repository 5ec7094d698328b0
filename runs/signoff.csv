name,figure,value
yelm_vlsu-base,bench_cycles,4987
yelm_vlsu-base,bench_kernel_requests_per_cycle,1.89
yelm_vlsu-base,bench_load_latency_cycles,5
yelm_vlsu-base,bench_requests_per_cycle,4
yelm_vlsu-base,bench_workload_end_ns,5634.6
yelm_vlsu-base,bench_workload_start_ns,2012.5
yelm_vlsu-base,cell_area_um2,7314.7
yelm_vlsu-base,core_area_um2,46028.1
yelm_vlsu-base,die_area_um2,46988.8
yelm_vlsu-base,excepted_endpoints,0
yelm_vlsu-base,exceptions,2
yelm_vlsu-base,hold_slack_ns,0.00661
yelm_vlsu-base,period_ns,1.176
yelm_vlsu-base,power_mw,79.032
yelm_vlsu-base,setup_slack_ns,0.08802
yelm_vlsu-base,synth_cells,34320
yelm_vlsu-base,timed_endpoints,44314
yelm_vlsu-base,wire_length_um,951807
yelm_vlsu-eco,bench_cycles,4987
yelm_vlsu-eco,bench_kernel_requests_per_cycle,1.89
yelm_vlsu-eco,bench_load_latency_cycles,5
yelm_vlsu-eco,bench_requests_per_cycle,4
yelm_vlsu-eco,bench_workload_end_ns,5634.6
yelm_vlsu-eco,bench_workload_start_ns,2012.5
yelm_vlsu-eco,cell_area_um2,7319.86
yelm_vlsu-eco,core_area_um2,46028.1
yelm_vlsu-eco,die_area_um2,46988.8
yelm_vlsu-eco,excepted_endpoints,0
yelm_vlsu-eco,exceptions,2
yelm_vlsu-eco,hold_slack_ns,0.00661
yelm_vlsu-eco,period_ns,1.176
yelm_vlsu-eco,power_mw,79.0415
yelm_vlsu-eco,setup_slack_ns,0.056488
yelm_vlsu-eco,synth_cells,34294
yelm_vlsu-eco,timed_endpoints,44326
yelm_vlsu-eco,wire_length_um,953344
yelm_vlsu-metal,bench_cycles,4987
yelm_vlsu-metal,bench_kernel_requests_per_cycle,1.89
yelm_vlsu-metal,bench_load_latency_cycles,5
yelm_vlsu-metal,bench_requests_per_cycle,4
yelm_vlsu-metal,bench_workload_end_ns,5634.6
yelm_vlsu-metal,bench_workload_start_ns,2012.5
yelm_vlsu-metal,cell_area_um2,7314.7
yelm_vlsu-metal,core_area_um2,46028.1
yelm_vlsu-metal,die_area_um2,46988.8
yelm_vlsu-metal,excepted_endpoints,0
yelm_vlsu-metal,exceptions,2
yelm_vlsu-metal,hold_slack_ns,0.00661
yelm_vlsu-metal,period_ns,1.176
yelm_vlsu-metal,power_mw,79.0356
yelm_vlsu-metal,setup_slack_ns,0.01565
yelm_vlsu-metal,synth_cells,49556
yelm_vlsu-metal,timed_endpoints,44332
yelm_vlsu-metal,wire_length_um,952459
yelm_vlsu_1ghz,bench_cycles,4987
yelm_vlsu_1ghz,bench_kernel_requests_per_cycle,1.89
yelm_vlsu_1ghz,bench_load_latency_cycles,5
yelm_vlsu_1ghz,bench_requests_per_cycle,4
yelm_vlsu_1ghz,bench_workload_end_ns,4791.5
yelm_vlsu_1ghz,bench_workload_start_ns,1711.5
yelm_vlsu_1ghz,cell_area_um2,7604.27
yelm_vlsu_1ghz,core_area_um2,46028.1
yelm_vlsu_1ghz,die_area_um2,46988.8
yelm_vlsu_1ghz,excepted_endpoints,0
yelm_vlsu_1ghz,exceptions,2
yelm_vlsu_1ghz,hold_slack_ns,0.006105
yelm_vlsu_1ghz,period_ns,1
yelm_vlsu_1ghz,power_mw,93.3446
yelm_vlsu_1ghz,setup_slack_ns,0.058612
yelm_vlsu_1ghz,synth_cells,34872
yelm_vlsu_1ghz,timed_endpoints,44334
yelm_vlsu_1ghz,wire_length_um,987293
