// Hsiao (64,56) check bits of one entry
module sf_ecc_encode
  import sf_pkg::*;
(
  input  logic [ENTRY_DATA_WIDTH-1:0] data,
  output logic [CHECK_WIDTH-1:0]      check
);

  always_comb begin
    for (int row = 0; row < CHECK_WIDTH; row++) begin
      check[row] = ^(data & HSIAO_ROWS[row*ENTRY_DATA_WIDTH +: ENTRY_DATA_WIDTH]);
    end
  end

endmodule
