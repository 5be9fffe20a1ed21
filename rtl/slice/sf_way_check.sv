// SEC-DED check and correction of one way, beside its macro.
// The raw word is registered straight from the macro output. The next cycle
// computes the syndrome, flips the single data bit that it names and flags a
// corrected or an uncorrectable word. A way that the bypass replaces takes the
// fresh entry instead and raises no error.
module sf_way_check
  import sf_pkg::*;
(
  input  logic                        clk,
  input  logic [ENTRY_WIDTH-1:0]      read_data,
  input  logic                        bypass_select,
  input  logic [ENTRY_DATA_WIDTH-1:0] bypass_data,
  output logic [ENTRY_DATA_WIDTH-1:0] entry,
  output logic                        error_corrected,
  output logic                        error_uncorrectable
);

  logic [ENTRY_WIDTH-1:0]      raw;
  logic [ENTRY_DATA_WIDTH-1:0] raw_data;
  logic [CHECK_WIDTH-1:0]      raw_check;
  logic [CHECK_WIDTH-1:0]      expected_check;
  logic [CHECK_WIDTH-1:0]      syndrome;
  logic [ENTRY_DATA_WIDTH-1:0] flip_data;
  logic [CHECK_WIDTH-1:0]      flip_check;
  logic                        single_error;
  logic                        double_error;

  // Raw word
  always_ff @(posedge clk) begin
    raw <= read_data;
  end

  assign raw_data = raw[ENTRY_DATA_WIDTH-1:0];
  assign raw_check = raw[ENTRY_CHECK_LSB +: CHECK_WIDTH];

  // Syndrome
  sf_ecc_encode u_encode (
    .data(raw_data),
    .check(expected_check)
  );

  assign syndrome = expected_check ^ raw_check;

  // Column match
  for (genvar column = 0; column < ENTRY_DATA_WIDTH; column++) begin : g_data_column
    logic [CHECK_WIDTH-1:0] pattern;

    for (genvar row = 0; row < CHECK_WIDTH; row++) begin : g_row
      assign pattern[row] = HSIAO_ROWS[row*ENTRY_DATA_WIDTH + column];
    end

    assign flip_data[column] = syndrome == pattern;
  end

  for (genvar row = 0; row < CHECK_WIDTH; row++) begin : g_check_column
    assign flip_check[row] = syndrome == (CHECK_WIDTH'(1) << row);
  end

  assign single_error = |flip_data | |flip_check;
  assign double_error = |syndrome & ~single_error;

  // Corrected entry
  always_ff @(posedge clk) begin
    if (bypass_select) begin
      entry <= bypass_data;
    end else begin
      entry <= raw_data ^ flip_data;
    end
    error_corrected <= single_error & ~bypass_select;
    error_uncorrectable <= double_error & ~bypass_select;
  end

endmodule
