// Reset synchronizer: both edges of the reset pass two clock edges
module sf_reset_sync (
    input  logic clk,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_out_n
);

    logic first_stage;
    logic second_stage;
    logic functional_mode;

    // Assertion passes both stages too, so the gating of the valid outputs
    // and the counters that follow them see the reset at the same edge
    always_ff @(posedge clk) begin
        first_stage <= reset_in_n;
        second_stage <= first_stage;
    end

    // Scan tests drive the reset pin directly. The bypass is a kit cell
    // because synthesis otherwise adds a consensus term of the raw pin and
    // the second stage, which leaves a timing arc from the pin in func mode.
    assign functional_mode = !test_mode;

    AO22x1_ASAP7_75t_R u_bypass (
        .A1 (test_mode),
        .A2 (reset_in_n),
        .B1 (functional_mode),
        .B2 (second_stage),
        .Y  (reset_out_n)
    );

endmodule
