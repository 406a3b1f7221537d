name,figure,value
qos_slice,bench_cluster_snoops_per_kcycle,4000
qos_slice,bench_mem_requests_per_kcycle,4000
qos_slice,bench_release_latency_cycles,6
qos_slice,cell_area_um2,4813.53
qos_slice,core_area_um2,10580.9
qos_slice,die_area_um2,11037.4
qos_slice,excepted_endpoints,80
qos_slice,exceptions,4
qos_slice,hold_slack_ns,0.00809
qos_slice,period_ns,1.111
qos_slice,power_mw,30.0343
qos_slice,setup_slack_ns,0.049866
qos_slice,synth_cells,31494
qos_slice,timed_endpoints,32209
qos_slice,wire_length_um,187912
