name,figure,value
npe_lane,bench_core_reset_tick_wrong_fills,0
npe_lane,bench_events_per_cycle,4
npe_lane,bench_lane_events_per_cycle,1
npe_lane,bench_lane_reset_tick_wrong_fills,3
npe_lane,bench_link_packets_per_cycle,1
npe_lane,bench_lone_event_wait_cycles,147
npe_lane,bench_rx_credit_latency_max_cycles,9
npe_lane,bench_rx_credit_latency_min_cycles,8
npe_lane,bench_rx_latency_cycles,13
npe_lane,bench_sorted_events_per_cycle,4
npe_lane,bench_stopped_lane_fifo_events,256
npe_lane,cell_area_um2,3750.53
npe_lane,core_area_um2,6615.63
npe_lane,die_area_um2,6976.75
npe_lane,excepted_endpoints,1032
npe_lane,exceptions,13
npe_lane,hold_slack_ns,0.010885
npe_lane,max_delays_ns,15.4
npe_lane,period_ns,1
npe_lane,power_mw,3.39497
npe_lane,setup_slack_ns,0.03905
npe_lane,synth_cells,25881
npe_lane,timed_endpoints,18657
npe_lane,wire_length_um,97412.7
npe_tile,bench_core_reset_tick_wrong_fills,0
npe_tile,bench_events_per_cycle,4
npe_tile,bench_lane_events_per_cycle,1
npe_tile,bench_lane_reset_tick_wrong_fills,3
npe_tile,bench_link_packets_per_cycle,1
npe_tile,bench_lone_event_wait_cycles,147
npe_tile,bench_rx_credit_latency_max_cycles,9
npe_tile,bench_rx_credit_latency_min_cycles,8
npe_tile,bench_rx_latency_cycles,13
npe_tile,bench_sorted_events_per_cycle,4
npe_tile,bench_stopped_lane_fifo_events,256
npe_tile,cell_area_um2,5236.07
npe_tile,core_area_um2,118783
npe_tile,die_area_um2,120862
npe_tile,excepted_endpoints,4944
npe_tile,exceptions,7
npe_tile,hold_slack_ns,0.00424
npe_tile,max_delays_ns,11
npe_tile,period_ns,1
npe_tile,power_mw,152.952
npe_tile,setup_slack_ns,0.00109
npe_tile,synth_cells,32656
npe_tile,timed_endpoints,24750
npe_tile,wire_length_um,550526
