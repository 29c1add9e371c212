name,figure,value
ack_drop_sources,bench_ack_latency_high_bank_cycles,8
ack_drop_sources,bench_ack_latency_low_bank_cycles,8
ack_drop_sources,bench_ack_rate_pct,100
ack_drop_sources,bench_cycles,7896
ack_drop_sources,bench_fence_empty_latency_cycles,10
ack_drop_sources,bench_issue_latency_cycles,4
ack_drop_sources,bench_issue_rate_pct,100
ack_drop_sources,bench_one_class_ack_rate_pct,100
ack_drop_sources,bench_one_class_in_order_ack_rate_pct,100
ack_drop_sources,bench_one_class_in_order_issue_rate_pct,100
ack_drop_sources,bench_one_class_issue_rate_pct,100
ack_drop_sources,bench_one_class_random_ack_rate_pct,100
ack_drop_sources,bench_one_class_random_issue_rate_pct,100
ack_drop_sources,bench_one_queue_ack_rate_pct,100
ack_drop_sources,bench_one_queue_immediate_issue_rate_pct,100
ack_drop_sources,bench_one_queue_in_order_ack_rate_pct,100
ack_drop_sources,bench_one_queue_in_order_issue_rate_pct,100
ack_drop_sources,bench_one_queue_issue_rate_pct,100
ack_drop_sources,bench_one_queue_random_ack_rate_pct,100
ack_drop_sources,bench_one_queue_random_issue_rate_pct,100
ack_drop_sources,bench_ring_sampling_ack_rate_pct,100
ack_drop_sources,bench_ring_sampling_issue_rate_pct,100
ack_drop_sources,cell_area_um2,18698.1
ack_drop_sources,core_area_um2,51183.1
ack_drop_sources,die_area_um2,53666.4
ack_drop_sources,excepted_endpoints,760
ack_drop_sources,exceptions,18
ack_drop_sources,hold_slack_ns,0.007548
ack_drop_sources,max_delays_ns,11.176
ack_drop_sources,period_ns,1.176
ack_drop_sources,power_mw,57.3788
ack_drop_sources,setup_slack_ns,0.027252
ack_drop_sources,synth_cells,103206
ack_drop_sources,timed_endpoints,90436
ack_drop_sources,wire_length_um,1.36915e+06
frondelite_ct,bench_ack_latency_high_bank_cycles,8
frondelite_ct,bench_ack_latency_low_bank_cycles,8
frondelite_ct,bench_ack_rate_pct,100
frondelite_ct,bench_cycles,7896
frondelite_ct,bench_fence_empty_latency_cycles,10
frondelite_ct,bench_issue_latency_cycles,4
frondelite_ct,bench_issue_rate_pct,100
frondelite_ct,bench_one_class_ack_rate_pct,100
frondelite_ct,bench_one_class_in_order_ack_rate_pct,100
frondelite_ct,bench_one_class_in_order_issue_rate_pct,100
frondelite_ct,bench_one_class_issue_rate_pct,100
frondelite_ct,bench_one_class_random_ack_rate_pct,100
frondelite_ct,bench_one_class_random_issue_rate_pct,100
frondelite_ct,bench_one_queue_ack_rate_pct,100
frondelite_ct,bench_one_queue_immediate_issue_rate_pct,100
frondelite_ct,bench_one_queue_in_order_ack_rate_pct,100
frondelite_ct,bench_one_queue_in_order_issue_rate_pct,100
frondelite_ct,bench_one_queue_issue_rate_pct,100
frondelite_ct,bench_one_queue_random_ack_rate_pct,100
frondelite_ct,bench_one_queue_random_issue_rate_pct,100
frondelite_ct,bench_ring_sampling_ack_rate_pct,100
frondelite_ct,bench_ring_sampling_issue_rate_pct,100
frondelite_ct,cell_area_um2,18774.1
frondelite_ct,core_area_um2,51183.1
frondelite_ct,die_area_um2,53666.4
frondelite_ct,excepted_endpoints,756
frondelite_ct,exceptions,18
frondelite_ct,hold_slack_ns,0.009284
frondelite_ct,max_delays_ns,11.176
frondelite_ct,period_ns,1.176
frondelite_ct,power_mw,58.0016
frondelite_ct,setup_slack_ns,0.039716
frondelite_ct,synth_cells,104808
frondelite_ct,timed_endpoints,90658
frondelite_ct,wire_length_um,1.40152e+06
