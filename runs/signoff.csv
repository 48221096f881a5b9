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
