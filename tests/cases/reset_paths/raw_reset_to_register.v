// Bad input for the reset-path check: core_rst_n reaches a data register through a gate
module sf_agent (core_clk, ring_clk, core_rst_n, ring_rst_n, test_mode, data_in, data_out, core_reset_out, ring_reset_out);
  input core_clk;
  input ring_clk;
  input core_rst_n;
  input ring_rst_n;
  input test_mode;
  input data_in;
  output data_out;
  output core_reset_out;
  output ring_reset_out;
  wire gated_data;

  DFFHQNx1_ASAP7_75t_R core_first_stage (.CLK(core_clk), .D(core_rst_n), .QN(core_reset_out));
  DFFHQNx1_ASAP7_75t_R ring_first_stage (.CLK(ring_clk), .D(ring_rst_n), .QN(ring_reset_out));
  AND2x2_ASAP7_75t_R data_gate (.A(core_rst_n), .B(data_in), .Y(gated_data));
  DFFHQNx1_ASAP7_75t_R data_register (.CLK(core_clk), .D(gated_data), .QN(data_out));
endmodule
