name,figure,value
pic,bench_block_interval,4214
pic,bench_workload_end_ns,401073
pic,bench_workload_start_ns,91432
pic,cell_area_um2,968530
pic,core_area_um2,2.38268e+06
pic,die_area_um2,2.57409e+06
pic,excepted_endpoints,688
pic,exceptions,8
pic,hold_slack_ns,0.052479
pic,max_delays_ns,58.6957
pic,period_ns,8.6957
pic,power_mw,36.9186
pic,setup_slack_ns,1.03133
pic,synth_cells,36058
pic,timed_endpoints,40386
pic,wire_length_um,2.67903e+06
