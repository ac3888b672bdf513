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
pic140,bench_block_interval,4213
pic140,bench_workload_end_ns,333122
pic140,bench_workload_start_ns,78732
pic140,cell_area_um2,998947
pic140,core_area_um2,2.38268e+06
pic140,die_area_um2,2.57409e+06
pic140,excepted_endpoints,688
pic140,exceptions,8
pic140,hold_slack_ns,0.084557
pic140,max_delays_ns,57.1429
pic140,period_ns,7.1429
pic140,power_mw,45.0801
pic140,setup_slack_ns,0.658535
pic140,synth_cells,37004
pic140,timed_endpoints,40386
pic140,wire_length_um,2.72189e+06
pic6,bench_block_interval,4218
pic6,bench_workload_end_ns,401334
pic6,bench_workload_start_ns,91432
pic6,cell_area_um2,1.11356e+06
pic6,core_area_um2,2.55987e+06
pic6,die_area_um2,2.75819e+06
pic6,excepted_endpoints,688
pic6,exceptions,8
pic6,hold_slack_ns,0.058504
pic6,max_delays_ns,58.6957
pic6,period_ns,8.6957
pic6,power_mw,39.7191
pic6,setup_slack_ns,1.07253
pic6,synth_cells,41316
pic6,timed_endpoints,45432
pic6,wire_length_um,2.99028e+06
pic6_eco1,bench_block_interval,4218
pic6_eco1,bench_workload_end_ns,401334
pic6_eco1,bench_workload_start_ns,91432
pic6_eco1,cell_area_um2,1.11402e+06
pic6_eco1,core_area_um2,2.55987e+06
pic6_eco1,die_area_um2,2.75819e+06
pic6_eco1,excepted_endpoints,692
pic6_eco1,exceptions,8
pic6_eco1,hold_slack_ns,0.060805
pic6_eco1,max_delays_ns,58.6957
pic6_eco1,period_ns,8.6957
pic6_eco1,power_mw,39.738
pic6_eco1,setup_slack_ns,1.07253
pic6_eco1,synth_cells,41318
pic6_eco1,timed_endpoints,45442
pic6_eco1,wire_length_um,2.99639e+06
picb,bench_block_interval,4214
picb,bench_workload_end_ns,401073
picb,bench_workload_start_ns,91432
picb,cell_area_um2,978430
picb,core_area_um2,2.38268e+06
picb,die_area_um2,2.57409e+06
picb,excepted_endpoints,688
picb,exceptions,8
picb,hold_slack_ns,0.081294
picb,max_delays_ns,58.6957
picb,period_ns,8.6957
picb,power_mw,37.4002
picb,setup_slack_ns,1.19525
picb,synth_cells,36058
picb,timed_endpoints,40658
picb,wire_length_um,2.70506e+06
picb_eco1,bench_block_interval,4214
picb_eco1,bench_workload_end_ns,401073
picb_eco1,bench_workload_start_ns,91432
picb_eco1,cell_area_um2,978430
picb_eco1,core_area_um2,2.38268e+06
picb_eco1,die_area_um2,2.57409e+06
picb_eco1,excepted_endpoints,688
picb_eco1,exceptions,8
picb_eco1,hold_slack_ns,0.081294
picb_eco1,max_delays_ns,58.6957
picb_eco1,period_ns,8.6957
picb_eco1,power_mw,37.4008
picb_eco1,setup_slack_ns,1.19525
picb_eco1,synth_cells,35958
picb_eco1,timed_endpoints,40658
picb_eco1,wire_length_um,2.70635e+06
picc,bench_block_interval,4214
picc,bench_workload_end_ns,401073
picc,bench_workload_start_ns,91432
picc,cell_area_um2,959467
picc,core_area_um2,2.38268e+06
picc,die_area_um2,2.57409e+06
picc,excepted_endpoints,688
picc,exceptions,8
picc,hold_slack_ns,0.084077
picc,max_delays_ns,58.6957
picc,period_ns,8.6957
picc,power_mw,27.575
picc,setup_slack_ns,1.1169
picc,synth_cells,36144
picc,timed_endpoints,40856
picc,wire_length_um,2.77009e+06
picw,bench_block_interval,4214
picw,bench_workload_end_ns,401073
picw,bench_workload_start_ns,91432
picw,cell_area_um2,961574
picw,core_area_um2,2.40109e+06
picw,die_area_um2,2.5966e+06
picw,excepted_endpoints,688
picw,exceptions,8
picw,hold_slack_ns,0.058291
picw,max_delays_ns,58.6957
picw,period_ns,8.6957
picw,power_mw,27.7375
picw,setup_slack_ns,1.20809
picw,synth_cells,36144
picw,timed_endpoints,40856
picw,wire_length_um,2.83763e+06
