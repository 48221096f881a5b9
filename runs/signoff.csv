name,figure,value
npe_lane,bench_events_per_cycle,3.999
npe_lane,bench_lane_events_per_cycle,1
npe_lane,bench_rx_latency_cycles,12
npe_lane,cell_area_um2,4416.02
npe_lane,core_area_um2,7749.59
npe_lane,die_area_um2,8139.98
npe_lane,excepted_endpoints,1036
npe_lane,exceptions,13
npe_lane,hold_slack_ns,0.012623
npe_lane,max_delays_ns,15.4
npe_lane,period_ns,1
npe_lane,power_mw,3.5525
npe_lane,setup_slack_ns,0.023353
npe_lane,synth_cells,30300
npe_lane,timed_endpoints,21851
npe_lane,wire_length_um,117253
npe_tile,bench_events_per_cycle,3.999
npe_tile,bench_lane_events_per_cycle,1
npe_tile,bench_rx_latency_cycles,12
npe_tile,cell_area_um2,4635.93
npe_tile,core_area_um2,132197
npe_tile,die_area_um2,134392
npe_tile,excepted_endpoints,5080
npe_tile,exceptions,7
npe_tile,hold_slack_ns,-0.023695
npe_tile,max_delays_ns,11
npe_tile,period_ns,1
npe_tile,power_mw,149.063
npe_tile,setup_slack_ns,-0.184683
npe_tile,synth_cells,32315
npe_tile,timed_endpoints,19554
npe_tile,wire_length_um,510548
