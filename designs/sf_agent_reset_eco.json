{
 "top": "sf_agent",
 "files": [
  "build/eco_reset/rtl/sf_pkg.sv",
  "build/eco_reset/rtl/top/sf_top_pkg.sv",
  "build/eco_reset/rtl/lib/sf_clock_gate.sv",
  "build/eco_reset/rtl/lib/sf_payload_ram.sv",
  "build/eco_reset/rtl/lib/sf_reset_sync.sv",
  "build/eco_reset/rtl/lib/sf_sync.sv",
  "build/eco_reset/rtl/lib/sf_way_ram.sv",
  "build/eco_reset/rtl/slice/sf_bypass.sv",
  "build/eco_reset/rtl/slice/sf_ecc_encode.sv",
  "build/eco_reset/rtl/slice/sf_entry_update.sv",
  "build/eco_reset/rtl/slice/sf_lookup_stages.sv",
  "build/eco_reset/rtl/slice/sf_slice.sv",
  "build/eco_reset/rtl/slice/sf_slice_control.sv",
  "build/eco_reset/rtl/slice/sf_victim_select.sv",
  "build/eco_reset/rtl/slice/sf_way_check.sv",
  "build/eco_reset/rtl/slice/sf_way_compare.sv",
  "build/eco_reset/rtl/top/sf_agent.sv",
  "build/eco_reset/rtl/top/sf_completion_queue.sv",
  "build/eco_reset/rtl/top/sf_dispatch.sv",
  "build/eco_reset/rtl/top/sf_ingress_buffer.sv",
  "build/eco_reset/rtl/top/sf_pending_table.sv",
  "build/eco_reset/rtl/top/sf_registers.sv",
  "build/eco_reset/rtl/top/sf_reset_control.sv",
  "build/eco_reset/rtl/top/sf_result_queue.sv",
  "build/eco_reset/rtl/top/sf_result_stage.sv",
  "build/eco_reset/rtl/top/sf_ring_node.sv",
  "build/eco_reset/rtl/top/sf_snoop_port.sv",
  "build/eco_reset/rtl/top/sf_snoop_reader.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "ring_clk",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "sf_agent_tb",
  "files": [
   "build/eco_reset/tb/sf_bench_pkg.sv",
   "build/eco_reset/tb/sf_reference_model.sv",
   "build/eco_reset/tb/sf_scoreboard.sv",
   "build/eco_reset/tb/sf_peer_model.sv",
   "build/eco_reset/tb/sf_fabric_driver.sv",
   "build/eco_reset/tb/sf_ring_driver.sv",
   "build/eco_reset/tb/sf_agent_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=same_line_sets",
   "+test=backpressure",
   "+test=hot_line",
   "+test=credits",
   "+test=ecc",
   "+test=core_reset",
   "+test=ring_reset",
   "+test=registers",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "build/eco_reset/tb/sf_reference_model.sv",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_32x46",
  "sf_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/sf_agent.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}