// Bypass selects for younger lookups of the same set.
// An older lookup reading at edge r writes its new entry at r+5, so a younger
// lookup of the same set that reads at r+2 or r+4 has read the old word. The
// read slots never place a read at r+3. The selects are registered one stage
// ahead of their use: into the compare stage for r+2, where the entry is still
// in the update stage, and into the check stage for r+4, where it is being
// written.
module sf_bypass
  import sf_pkg::*;
(
  input  logic                 clk,
  input  logic                 read_stage_valid,
  input  logic [SET_WIDTH-1:0] read_stage_set,
  input  logic                 check_stage_valid,
  input  logic [SET_WIDTH-1:0] check_stage_set,
  input  logic                 update_valid,
  input  logic                 update_writes,
  input  logic [WAYS-1:0]      update_way,
  input  logic [SET_WIDTH-1:0] update_set,
  input  logic                 write_pending,
  input  logic [WAYS-1:0]      write_way,
  input  logic [SET_WIDTH-1:0] write_set,
  output logic [WAYS-1:0]      check_select,
  output logic [WAYS-1:0]      compare_select
);

  logic check_match;
  logic compare_match;

  // Read at r+4: entry in the write register
  assign check_match = read_stage_valid & write_pending & (read_stage_set == write_set);

  // Read at r+2: entry in the update stage
  assign compare_match = check_stage_valid & update_valid & update_writes & (check_stage_set == update_set);

  always_ff @(posedge clk) begin
    check_select <= {WAYS{check_match}} & write_way;
    compare_select <= {WAYS{compare_match}} & update_way;
  end

endmodule
