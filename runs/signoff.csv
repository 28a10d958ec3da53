name,figure,value
birdwing_sfn,bench_cycles,61647
birdwing_sfn,bench_idle_cycles,3001
birdwing_sfn,bench_idle_end_ns,45826
birdwing_sfn,bench_idle_rx_words,0
birdwing_sfn,bench_idle_rx_words_per_72,0
birdwing_sfn,bench_idle_start_ns,15816
birdwing_sfn,bench_idle_tx_words,0
birdwing_sfn,bench_idle_tx_words_per_72,0
birdwing_sfn,bench_mixed_cycles,4159
birdwing_sfn,bench_mixed_end_ns,173346
birdwing_sfn,bench_mixed_rx_words,3795
birdwing_sfn,bench_mixed_rx_words_per_72,65.7
birdwing_sfn,bench_mixed_rx_words_per_72_num_vc_4,65.7
birdwing_sfn,bench_mixed_start_ns,131756
birdwing_sfn,bench_mixed_tx_words,3744
birdwing_sfn,bench_mixed_tx_words_per_72,64.82
birdwing_sfn,bench_mixed_tx_words_per_72_num_vc_4,64.82
birdwing_sfn,bench_refused_within_credit,0
birdwing_sfn,bench_reset_both_near_link0_rx_words_per_72,66.15
birdwing_sfn,bench_reset_both_near_link0_tx_words_per_72,66.57
birdwing_sfn,bench_reset_both_together_link1_rx_words_per_72,66.43
birdwing_sfn,bench_reset_both_together_link1_tx_words_per_72,66.18
birdwing_sfn,bench_reset_case_a_link1_rx_words_per_72,66.36
birdwing_sfn,bench_reset_case_a_link1_tx_words_per_72,66.36
birdwing_sfn,bench_reset_case_b_link0_rx_words_per_72,66.31
birdwing_sfn,bench_reset_case_b_link0_tx_words_per_72,66.42
birdwing_sfn,bench_reset_case_c_link1_rx_words_per_72,66.43
birdwing_sfn,bench_reset_case_c_link1_tx_words_per_72,66.54
birdwing_sfn,bench_reset_case_d_link0_rx_words_per_72,66.43
birdwing_sfn,bench_reset_case_d_link0_tx_words_per_72,66.78
birdwing_sfn,bench_reset_case_e_link1_rx_words_per_72,66.43
birdwing_sfn,bench_reset_case_e_link1_tx_words_per_72,66.3
birdwing_sfn,bench_reset_case_f_link0_rx_words_per_72,66.43
birdwing_sfn,bench_reset_case_f_link0_tx_words_per_72,66.3
birdwing_sfn,bench_reset_far_alone_link1_rx_words_per_72,66.43
birdwing_sfn,bench_reset_far_alone_link1_tx_words_per_72,66.9
birdwing_sfn,bench_reset_far_return_link0_rx_words_per_72,66.07
birdwing_sfn,bench_reset_far_return_link0_tx_words_per_72,66.66
birdwing_sfn,bench_reset_far_return_vc1_rx_words_per_72,66.67
birdwing_sfn,bench_reset_far_return_vc1_tx_words_per_72,65.59
birdwing_sfn,bench_reset_far_stalled_refusals,0
birdwing_sfn,bench_reset_far_stalled_waiting_frames,4
birdwing_sfn,bench_reset_far_twice_link0_rx_words_per_72,66.55
birdwing_sfn,bench_reset_far_twice_link0_tx_words_per_72,66.36
birdwing_sfn,bench_reset_late_link_link0_rx_words_per_72,66.31
birdwing_sfn,bench_reset_late_link_link0_tx_words_per_72,67.15
birdwing_sfn,bench_reset_link_lost_exchange_link0_rx_words_per_72,66.43
birdwing_sfn,bench_reset_link_lost_exchange_link0_tx_words_per_72,66.3
birdwing_sfn,bench_reset_node_alone_link0_rx_words_per_72,66.31
birdwing_sfn,bench_reset_node_alone_link0_tx_words_per_72,66.36
birdwing_sfn,bench_reset_node_power_link1_rx_words_per_72,66.19
birdwing_sfn,bench_reset_node_power_link1_tx_words_per_72,67.11
birdwing_sfn,bench_reset_node_return_link1_rx_words_per_72,66.31
birdwing_sfn,bench_reset_node_return_link1_tx_words_per_72,66.78
birdwing_sfn,bench_reset_node_return_vc1_rx_words_per_72,66.47
birdwing_sfn,bench_reset_node_return_vc1_tx_words_per_72,65.25
birdwing_sfn,bench_reset_node_twice_link1_rx_words_per_72,66.43
birdwing_sfn,bench_reset_node_twice_link1_tx_words_per_72,66.78
birdwing_sfn,bench_reset_one_link_heard_link1_rx_words_per_72,66.31
birdwing_sfn,bench_reset_one_link_heard_link1_tx_words_per_72,66.06
birdwing_sfn,bench_reset_reset_far_stalled_link1_rx_words_per_72,66.19
birdwing_sfn,bench_reset_reset_far_stalled_link1_tx_words_per_72,65.59
birdwing_sfn,bench_retry_timeouts,0
birdwing_sfn,bench_rx_overflow,0
birdwing_sfn,bench_rx_return_cycles_vc_switch,430
birdwing_sfn,bench_rx_words_per_72,65.47
birdwing_sfn,bench_rx_words_per_72_long_packets,65.5
birdwing_sfn,bench_rx_words_per_72_single_vc,65.72
birdwing_sfn,bench_rx_words_per_72_vc_switch,66.58
birdwing_sfn,bench_short_frames_busy_vc_rx_words_per_72,62.48
birdwing_sfn,bench_short_frames_lost_word_busy_vc_rx_words_per_72,62.52
birdwing_sfn,bench_short_frames_lost_word_rx_words_per_72,67.16
birdwing_sfn,bench_short_frames_lost_word_rx_words_per_72_vc_0,1.55
birdwing_sfn,bench_short_frames_lost_word_rx_words_per_72_vc_1,1.55
birdwing_sfn,bench_short_frames_lost_word_rx_words_per_72_vc_2,1.55
birdwing_sfn,bench_short_frames_lost_word_rx_words_per_72_vc_3,62.52
birdwing_sfn,bench_short_frames_rx_words_per_72,67.17
birdwing_sfn,bench_short_frames_rx_words_per_72_vc_0,1.56
birdwing_sfn,bench_short_frames_rx_words_per_72_vc_1,1.56
birdwing_sfn,bench_short_frames_rx_words_per_72_vc_2,1.56
birdwing_sfn,bench_short_frames_rx_words_per_72_vc_3,62.48
birdwing_sfn,bench_tx_return_cycles_vc_switch,620
birdwing_sfn,bench_tx_words_per_72,65.6
birdwing_sfn,bench_tx_words_per_72_long_packets,65.6
birdwing_sfn,bench_tx_words_per_72_single_vc,67.2
birdwing_sfn,bench_tx_words_per_72_vc_switch,65.6
birdwing_sfn,bench_workload_cycles,10641
birdwing_sfn,bench_workload_end_ns,119986
birdwing_sfn,bench_workload_rx_words,9694
birdwing_sfn,bench_workload_rx_words_per_72,65.59
birdwing_sfn,bench_workload_start_ns,13576
birdwing_sfn,bench_workload_tx_words,9728
birdwing_sfn,bench_workload_tx_words_per_72,65.82
birdwing_sfn,cell_area_um2,712598
birdwing_sfn,core_area_um2,3.90628e+06
birdwing_sfn,die_area_um2,4.08297e+06
birdwing_sfn,excepted_endpoints,15604
birdwing_sfn,exceptions,14
birdwing_sfn,hold_slack_ns,0.028959
birdwing_sfn,max_delays_ns,8
birdwing_sfn,period_ns,10
birdwing_sfn,power_mw,63.6296
birdwing_sfn,setup_slack_ns,1.44986
birdwing_sfn,synth_cells,26904
birdwing_sfn,timed_endpoints,39289
birdwing_sfn,wire_length_um,2.75648e+06
