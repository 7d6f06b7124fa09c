name,figure,value
lazarette_spmm,bench_gust_products_per_cycle,5.81
lazarette_spmm,bench_ip_latency_cycles,19
lazarette_spmm,bench_lanes,6
lazarette_spmm,bench_merge_elements_per_cycle,1
lazarette_spmm,bench_op_products_per_cycle,0.15
lazarette_spmm,bench_products_per_cycle,5.88
lazarette_spmm,bench_stream_lines_per_cycle,0.46
lazarette_spmm,cell_area_um2,21799
lazarette_spmm,core_area_um2,62513.4
lazarette_spmm,die_area_um2,64822
lazarette_spmm,excepted_endpoints,0
lazarette_spmm,exceptions,2
lazarette_spmm,gust_lane_utilization,0.968333
lazarette_spmm,hold_slack_ns,6.7e-05
lazarette_spmm,lane_utilization,0.98
lazarette_spmm,period_ns,1
lazarette_spmm,power_mw,112.508
lazarette_spmm,setup_slack_ns,0.010368
lazarette_spmm,synth_cells,134648
lazarette_spmm,timed_endpoints,102104
lazarette_spmm,wire_length_um,1.28668e+06
