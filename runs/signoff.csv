name,figure,value
sf_agent,bench_cycles,9755
sf_agent,bench_requests_per_cycle,1.995
sf_agent,bench_requests_per_cycle_slow_peers,1.917
sf_agent,bench_single_slice_rate,0.5
sf_agent,bench_snoop_latency,10
sf_agent,cell_area_um2,5783.58
sf_agent,core_area_um2,81270.5
sf_agent,die_area_um2,83812.3
sf_agent,excepted_endpoints,3922
sf_agent,exceptions,17
sf_agent,hold_slack_ns,0.011754
sf_agent,max_delays_ns,11.25
sf_agent,period_ns,1.25
sf_agent,power_mw,178.615
sf_agent,setup_slack_ns,0.087384
sf_agent,synth_cells,24492
sf_agent,timed_endpoints,29432
sf_agent,wire_length_um,332550
sf_agent_eco,bench_cycles,9755
sf_agent_eco,bench_requests_per_cycle,1.995
sf_agent_eco,bench_requests_per_cycle_slow_peers,1.917
sf_agent_eco,bench_single_slice_rate,0.5
sf_agent_eco,bench_snoop_latency,10
sf_agent_eco,cell_area_um2,5789.95
sf_agent_eco,core_area_um2,81270.5
sf_agent_eco,die_area_um2,83812.3
sf_agent_eco,excepted_endpoints,4836
sf_agent_eco,exceptions,17
sf_agent_eco,hold_slack_ns,0.011624
sf_agent_eco,max_delays_ns,11.25
sf_agent_eco,period_ns,1.25
sf_agent_eco,power_mw,178.446
sf_agent_eco,setup_slack_ns,0.038784
sf_agent_eco,synth_cells,24626
sf_agent_eco,timed_endpoints,29442
sf_agent_eco,wire_length_um,333944
sf_agent_reset_eco,bench_cycles,9755
sf_agent_reset_eco,bench_requests_per_cycle,1.995
sf_agent_reset_eco,bench_requests_per_cycle_slow_peers,1.917
sf_agent_reset_eco,bench_single_slice_rate,0.5
sf_agent_reset_eco,bench_snoop_latency,10
sf_agent_reset_eco,cell_area_um2,5800.07
sf_agent_reset_eco,core_area_um2,81270.5
sf_agent_reset_eco,die_area_um2,83812.3
sf_agent_reset_eco,excepted_endpoints,4856
sf_agent_reset_eco,exceptions,17
sf_agent_reset_eco,hold_slack_ns,0.011623
sf_agent_reset_eco,max_delays_ns,11.25
sf_agent_reset_eco,period_ns,1.25
sf_agent_reset_eco,power_mw,178.466
sf_agent_reset_eco,setup_slack_ns,0.039175
sf_agent_reset_eco,synth_cells,24498
sf_agent_reset_eco,timed_endpoints,29483
sf_agent_reset_eco,wire_length_um,335612
sf_slice,bench_cycles,9755
sf_slice,bench_requests_per_cycle,1.995
sf_slice,bench_requests_per_cycle_slow_peers,1.917
sf_slice,bench_single_slice_rate,0.5
sf_slice,bench_snoop_latency,10
sf_slice,cell_area_um2,1504.38
sf_slice,core_area_um2,6777.95
sf_slice,die_area_um2,13637.5
sf_slice,excepted_endpoints,0
sf_slice,exceptions,2
sf_slice,hold_slack_ns,0.007354
sf_slice,period_ns,1.25
sf_slice,power_mw,39.8233
sf_slice,setup_slack_ns,0.185668
sf_slice,synth_cells,8242
sf_slice,timed_endpoints,9718
sf_slice,wire_length_um,95821.6
