name,figure,value
pic,bench_block_interval,4214
pic,bench_workload_end_ns,401073
pic,bench_workload_start_ns,91432
pic,cell_area_um2,972498
pic,core_area_um2,2.38268e+06
pic,die_area_um2,2.57409e+06
pic,excepted_endpoints,688
pic,exceptions,8
pic,hold_slack_ns,0.090683
pic,max_delays_ns,58.6957
pic,period_ns,8.6957
pic,power_mw,36.3794
pic,setup_slack_ns,1.56077
pic,synth_cells,36058
pic,timed_endpoints,40386
pic,wire_length_um,2.71145e+06
