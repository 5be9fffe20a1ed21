name,figure,value
sf_slice,bench_cycles,9755
sf_slice,bench_requests_per_cycle,1.995
sf_slice,bench_requests_per_cycle_slow_peers,1.917
sf_slice,bench_single_slice_rate,0.5
sf_slice,bench_snoop_latency,10
sf_slice,cell_area_um2,1508.69
sf_slice,core_area_um2,6777.95
sf_slice,die_area_um2,13637.5
sf_slice,excepted_endpoints,0
sf_slice,exceptions,2
sf_slice,hold_slack_ns,0.008559
sf_slice,period_ns,1.25
sf_slice,power_mw,39.8448
sf_slice,setup_slack_ns,0.155278
sf_slice,synth_cells,8242
sf_slice,timed_endpoints,9718
sf_slice,wire_length_um,95688.4
