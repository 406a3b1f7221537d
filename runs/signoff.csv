name,figure,value
qos_hub,bench_cluster_snoops_per_kcycle,4000
qos_hub,bench_mem_requests_per_kcycle,4000
qos_hub,bench_release_latency_cycles,6
qos_hub,bench_request_period_slice0_domain0_rate100_burst0_tokens1,1
qos_hub,bench_request_period_slice0_domain1_rate040_burst4_tokens8,32
qos_hub,bench_request_period_slice0_domain1_rate100_burst0_tokens1,1
qos_hub,bench_request_period_slice0_domain2_rate080_burst0_tokens2,4
qos_hub,bench_request_period_slice0_domain2_rate100_burst0_tokens1,1
qos_hub,bench_request_period_slice0_domain3_rate100_burst0_tokens1,1
qos_hub,bench_request_period_slice0_domain3_rate200_burst1_tokens4,2
qos_hub,bench_request_period_slice0_domain4_rate010_burst0_tokens1,16
qos_hub,bench_request_period_slice0_domain4_rate100_burst0_tokens1,1
qos_hub,bench_request_period_slice0_domain5_rate040_burst64_tokens8,32
qos_hub,bench_request_period_slice0_domain5_rate100_burst0_tokens1,1
qos_hub,bench_request_period_slice0_domain6_rate100_burst0_tokens1,1
qos_hub,bench_request_period_slice0_domain7_rate100_burst0_tokens1,1
qos_hub,cell_area_um2,8476.71
qos_hub,core_area_um2,14983.1
qos_hub,die_area_um2,15716.2
qos_hub,excepted_endpoints,192
qos_hub,exceptions,4
qos_hub,hold_slack_ns,0.003111
qos_hub,period_ns,1.111
qos_hub,power_mw,24.6074
qos_hub,setup_slack_ns,0.017652
qos_hub,synth_cells,36913
qos_hub,timed_endpoints,78696
qos_hub,wire_length_um,404783
qos_hub_1_1,bench_cluster_snoops_per_kcycle,4000
qos_hub_1_1,bench_mem_requests_per_kcycle,4000
qos_hub_1_1,bench_release_latency_cycles,6
qos_hub_1_1,cell_area_um2,8477.22
qos_hub_1_1,core_area_um2,14983.1
qos_hub_1_1,die_area_um2,15716.2
qos_hub_1_1,excepted_endpoints,192
qos_hub_1_1,exceptions,4
qos_hub_1_1,hold_slack_ns,0.001122
qos_hub_1_1,period_ns,1.111
qos_hub_1_1,power_mw,24.6736
qos_hub_1_1,setup_slack_ns,0.015274
qos_hub_1_1,synth_cells,36913
qos_hub_1_1,timed_endpoints,78696
qos_hub_1_1,wire_length_um,395042
qos_slice,bench_cluster_snoops_per_kcycle,4000
qos_slice,bench_mem_requests_per_kcycle,4000
qos_slice,bench_release_latency_cycles,6
qos_slice,bench_request_period_slice0_domain0_rate100_burst0_tokens1,1
qos_slice,bench_request_period_slice0_domain1_rate040_burst4_tokens8,32
qos_slice,bench_request_period_slice0_domain1_rate100_burst0_tokens1,1
qos_slice,bench_request_period_slice0_domain2_rate080_burst0_tokens2,4
qos_slice,bench_request_period_slice0_domain2_rate100_burst0_tokens1,1
qos_slice,bench_request_period_slice0_domain3_rate100_burst0_tokens1,1
qos_slice,bench_request_period_slice0_domain3_rate200_burst1_tokens4,2
qos_slice,bench_request_period_slice0_domain4_rate010_burst0_tokens1,16
qos_slice,bench_request_period_slice0_domain4_rate100_burst0_tokens1,1
qos_slice,bench_request_period_slice0_domain5_rate040_burst64_tokens8,32
qos_slice,bench_request_period_slice0_domain5_rate100_burst0_tokens1,1
qos_slice,bench_request_period_slice0_domain6_rate100_burst0_tokens1,1
qos_slice,bench_request_period_slice0_domain7_rate100_burst0_tokens1,1
qos_slice,cell_area_um2,4784.85
qos_slice,core_area_um2,10580.9
qos_slice,die_area_um2,11037.4
qos_slice,excepted_endpoints,80
qos_slice,exceptions,4
qos_slice,hold_slack_ns,0.007457
qos_slice,period_ns,1.111
qos_slice,power_mw,29.9772
qos_slice,setup_slack_ns,0.077166
qos_slice,synth_cells,31497
qos_slice,timed_endpoints,32209
qos_slice,wire_length_um,182412
qos_slice_1_1,bench_cluster_snoops_per_kcycle,4000
qos_slice_1_1,bench_mem_requests_per_kcycle,4000
qos_slice_1_1,bench_release_latency_cycles,6
qos_slice_1_1,cell_area_um2,4805.58
qos_slice_1_1,core_area_um2,10580.9
qos_slice_1_1,die_area_um2,11037.4
qos_slice_1_1,excepted_endpoints,80
qos_slice_1_1,exceptions,4
qos_slice_1_1,hold_slack_ns,0.005961
qos_slice_1_1,period_ns,1.111
qos_slice_1_1,power_mw,29.9863
qos_slice_1_1,setup_slack_ns,0.104374
qos_slice_1_1,synth_cells,31673
qos_slice_1_1,timed_endpoints,32209
qos_slice_1_1,wire_length_um,187671
qos_top,bench_cluster_snoops_per_kcycle,4000
qos_top,bench_mem_requests_per_kcycle,4000
qos_top,bench_release_latency_cycles,6
qos_top,bench_request_period_slice0_domain0_rate100_burst0_tokens1,1
qos_top,bench_request_period_slice0_domain1_rate040_burst4_tokens8,32
qos_top,bench_request_period_slice0_domain1_rate100_burst0_tokens1,1
qos_top,bench_request_period_slice0_domain2_rate080_burst0_tokens2,4
qos_top,bench_request_period_slice0_domain2_rate100_burst0_tokens1,1
qos_top,bench_request_period_slice0_domain3_rate100_burst0_tokens1,1
qos_top,bench_request_period_slice0_domain3_rate200_burst1_tokens4,2
qos_top,bench_request_period_slice0_domain4_rate010_burst0_tokens1,16
qos_top,bench_request_period_slice0_domain4_rate100_burst0_tokens1,1
qos_top,bench_request_period_slice0_domain5_rate040_burst64_tokens8,32
qos_top,bench_request_period_slice0_domain5_rate100_burst0_tokens1,1
qos_top,bench_request_period_slice0_domain6_rate100_burst0_tokens1,1
qos_top,bench_request_period_slice0_domain7_rate100_burst0_tokens1,1
qos_top,cell_area_um2,1318.82
qos_top,core_area_um2,72147.9
qos_top,die_area_um2,73371
qos_top,excepted_endpoints,1036
qos_top,exceptions,10
qos_top,hold_slack_ns,0.015137
qos_top,max_delays_ns,11.111
qos_top,period_ns,1.111
qos_top,power_mw,149.982
qos_top,setup_slack_ns,0.093355
qos_top,synth_cells,5291
qos_top,timed_endpoints,13872
qos_top,wire_length_um,178405
qos_top_1_1,bench_cluster_snoops_per_kcycle,4000
qos_top_1_1,bench_mem_requests_per_kcycle,4000
qos_top_1_1,bench_release_latency_cycles,6
qos_top_1_1,cell_area_um2,1349.12
qos_top_1_1,core_area_um2,72147.9
qos_top_1_1,die_area_um2,73371
qos_top_1_1,excepted_endpoints,1036
qos_top_1_1,exceptions,10
qos_top_1_1,hold_slack_ns,0.012515
qos_top_1_1,max_delays_ns,11.111
qos_top_1_1,period_ns,1.111
qos_top_1_1,power_mw,150.088
qos_top_1_1,setup_slack_ns,0.080006
qos_top_1_1,synth_cells,5347
qos_top_1_1,timed_endpoints,13878
qos_top_1_1,wire_length_um,169281
