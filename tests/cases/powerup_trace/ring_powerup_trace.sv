// The first edges after power-up: each reset pin, its synchronizer, the outputs that
// the Resets section defines in reset, and the bench's own ring state
`timescale 1ns / 1ps
module ring_powerup_trace;

  localparam int TRACED_RING_EDGES = 6;
  localparam int TRACED_CORE_EDGES = 5;

  sf_agent_tb bench ();

  int ring_edge = 0;
  int core_edge = 0;

  // Printed 0.5 ns after a ring edge and 0.2 ns after a core edge, once every register has been updated
  task automatic show_ring(string when);
    $display("RING %-8s %7.3f ns  pin %b  first %b  second %b  reset_n %b  waiting %b  outstanding %b  pending %b  ring_out_valid %b  | bench: edges low %0d  judging %0d  pin history %b%b  in reset %b  previous in reset %b",
             when, $realtime, bench.ring_rst_n, bench.dut.u_reset_control.u_ring_reset_sync.first_stage,
             bench.dut.u_reset_control.u_ring_reset_sync.second_stage, bench.dut.ring_reset_n,
             bench.dut.u_ring_node.waiting, bench.dut.u_ring_node.outstanding, bench.dut.u_ring_node.response_pending, bench.dut.ring_out_valid, bench.ring_reset_edges,
             bench.ring_judging, bench.ring.pin_low_history[0], bench.ring.pin_low_history[1], bench.ring.in_reset,
             bench.ring.in_reset_previous);
  endtask

  task automatic show_core(string when);
    $display("CORE %-8s %7.3f ns  pin %b  first %b  second %b  reset_n %b  req_ready %b%b  cpl_valid %b%b  snp_valid %b  | bench: judging %0d",
             when, $realtime, bench.core_rst_n, bench.dut.u_reset_control.u_core_reset_sync.first_stage,
             bench.dut.u_reset_control.u_core_reset_sync.second_stage, bench.dut.core_reset_n, bench.req1_ready,
             bench.req0_ready, bench.cpl1_valid, bench.cpl0_valid, bench.snp_valid, bench.judging);
  endtask

  initial begin
    #0.3;
    show_core("start");
    show_ring("start");
  end

  always @(posedge bench.core_clk) begin
    core_edge++;
    if (core_edge <= TRACED_CORE_EDGES) begin
      #0.2;
      show_core($sformatf("edge %0d", core_edge));
    end
  end

  always @(posedge bench.ring_clk) begin
    ring_edge++;
    #0.5;
    show_ring($sformatf("edge %0d", ring_edge));
    if (ring_edge == TRACED_RING_EDGES) begin
      $finish;
    end
  end

endmodule
