// Reset synchronizers of both clock domains and power-on detection. Power-on
// is recognized in each domain when its own reset and the other domain's
// synchronized reset, brought in through a two-flop synchronizer, are asserted
// together. Both reset pins must overlap for at least three cycles of each
// clock with both clocks running, since each reset asserts through its own
// domain's synchronizer.
module sf_reset_control (
    input  logic core_clk,
    input  logic ring_clk,
    input  logic core_rst_n,
    input  logic ring_rst_n,
    input  logic test_mode,
    output logic core_reset_n,
    output logic ring_reset_n,
    output logic core_power_on,
    output logic ring_power_on
);

    logic ring_reset_in_core_n;
    logic core_reset_in_ring_n;

    // Own-domain reset synchronizers
    sf_reset_sync u_core_reset_sync (
        .clk         (core_clk),
        .reset_in_n  (core_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_reset_n)
    );

    sf_reset_sync u_ring_reset_sync (
        .clk         (ring_clk),
        .reset_in_n  (ring_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (ring_reset_n)
    );

    // Other domain's reset
    sf_sync u_ring_reset_in_core (
        .clk      (core_clk),
        .data_in  (ring_reset_n),
        .data_out (ring_reset_in_core_n)
    );

    sf_sync u_core_reset_in_ring (
        .clk      (ring_clk),
        .data_in  (core_reset_n),
        .data_out (core_reset_in_ring_n)
    );

    assign core_power_on = !core_reset_n & !ring_reset_in_core_n;
    assign ring_power_on = !ring_reset_n & !core_reset_in_ring_n;

endmodule
