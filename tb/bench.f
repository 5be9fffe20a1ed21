tb/sf_bench_pkg.sv
tb/sf_reference_model.sv
tb/sf_scoreboard.sv
tb/sf_peer_model.sv
tb/sf_fabric_driver.sv
tb/sf_ring_driver.sv
tb/sf_agent_tb.sv
