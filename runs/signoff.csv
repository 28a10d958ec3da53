name,figure,value
birdwing_sfn,bench_cycles,30839
birdwing_sfn,bench_idle_cycles,3001
birdwing_sfn,bench_idle_end_ns,39586
birdwing_sfn,bench_idle_rx_words,0
birdwing_sfn,bench_idle_rx_words_per_72,0
birdwing_sfn,bench_idle_start_ns,9576
birdwing_sfn,bench_idle_tx_words,0
birdwing_sfn,bench_idle_tx_words_per_72,0
birdwing_sfn,bench_rx_words_per_72,66.65
birdwing_sfn,bench_rx_words_per_72_long_packets,66.65
birdwing_sfn,bench_rx_words_per_72_single_vc,66.78
birdwing_sfn,bench_rx_words_per_72_vc_switch,66.62
birdwing_sfn,bench_tx_words_per_72,65.6
birdwing_sfn,bench_tx_words_per_72_long_packets,67.2
birdwing_sfn,bench_tx_words_per_72_single_vc,65.6
birdwing_sfn,bench_tx_words_per_72_vc_switch,65.6
birdwing_sfn,bench_workload_cycles,10641
birdwing_sfn,bench_workload_end_ns,119986
birdwing_sfn,bench_workload_rx_words,9852
birdwing_sfn,bench_workload_rx_words_per_72,66.66
birdwing_sfn,bench_workload_start_ns,13576
birdwing_sfn,bench_workload_tx_words,9728
birdwing_sfn,bench_workload_tx_words_per_72,65.82
birdwing_sfn,cell_area_um2,616584
birdwing_sfn,core_area_um2,3.85037e+06
birdwing_sfn,die_area_um2,4.0258e+06
birdwing_sfn,excepted_endpoints,14154
birdwing_sfn,exceptions,14
birdwing_sfn,hold_slack_ns,0.042615
birdwing_sfn,max_delays_ns,8
birdwing_sfn,period_ns,10
birdwing_sfn,power_mw,63.6084
birdwing_sfn,setup_slack_ns,0.877236
birdwing_sfn,synth_cells,22721
birdwing_sfn,timed_endpoints,34900
birdwing_sfn,wire_length_um,2.43093e+06
