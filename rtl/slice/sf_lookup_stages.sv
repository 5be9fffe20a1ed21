// Lookup fields carried from the slice input to the result register
module sf_lookup_stages
  import sf_pkg::*;
(
  input  logic                         clk,
  input  logic                         accept,
  input  logic [LOOKUP_ADDR_WIDTH-1:0] lookup_addr,
  input  logic [COMMAND_WIDTH-1:0]     lookup_command,
  input  logic [PEER_WIDTH-1:0]        lookup_requester,
  input  logic [META_WIDTH-1:0]        lookup_meta,
  output logic [SET_WIDTH-1:0]         pending_set,
  output logic [SET_WIDTH-1:0]         read_stage_set,
  output logic [SET_WIDTH-1:0]         check_stage_set,
  output logic [TAG_WIDTH-1:0]         compare_tag,
  output logic [SET_WIDTH-1:0]         update_set,
  output logic [TAG_WIDTH-1:0]         update_tag,
  output logic [LINE_WIDTH-1:0]        update_line,
  output logic [COMMAND_WIDTH-1:0]     update_command,
  output logic [PEER_WIDTH-1:0]        update_requester,
  output logic [LOOKUP_ADDR_WIDTH-1:0] result_addr,
  output logic [COMMAND_WIDTH-1:0]     result_command,
  output logic [PEER_WIDTH-1:0]        result_requester,
  output logic [META_WIDTH-1:0]        result_meta
);

  localparam int FIELDS_WIDTH = META_WIDTH + PEER_WIDTH + COMMAND_WIDTH + LOOKUP_ADDR_WIDTH;
  localparam int COMMAND_LSB = LOOKUP_ADDR_WIDTH;
  localparam int REQUESTER_LSB = COMMAND_LSB + COMMAND_WIDTH;
  localparam int META_LSB = REQUESTER_LSB + PEER_WIDTH;

  logic [FIELDS_WIDTH-1:0] pending;
  logic [FIELDS_WIDTH-1:0] read_stage;
  logic [FIELDS_WIDTH-1:0] check_stage;
  logic [FIELDS_WIDTH-1:0] compare_stage;
  logic [FIELDS_WIDTH-1:0] update_stage;
  logic [FIELDS_WIDTH-1:0] result_stage;

  // Lookup register at the slice edge
  always_ff @(posedge clk) begin
    if (accept) begin
      pending <= {lookup_meta, lookup_requester, lookup_command, lookup_addr};
    end
  end

  // The stages advance every cycle; their valid bits are kept by the control
  always_ff @(posedge clk) begin
    read_stage <= pending;
    check_stage <= read_stage;
    compare_stage <= check_stage;
    update_stage <= compare_stage;
    result_stage <= update_stage;
  end

  assign pending_set = pending[LOOKUP_SET_LSB +: SET_WIDTH];
  assign read_stage_set = read_stage[LOOKUP_SET_LSB +: SET_WIDTH];
  assign check_stage_set = check_stage[LOOKUP_SET_LSB +: SET_WIDTH];
  assign compare_tag = compare_stage[LOOKUP_TAG_LSB +: TAG_WIDTH];

  assign update_set = update_stage[LOOKUP_SET_LSB +: SET_WIDTH];
  assign update_tag = update_stage[LOOKUP_TAG_LSB +: TAG_WIDTH];
  assign update_line = update_stage[LOOKUP_LINE_LSB +: LINE_WIDTH];
  assign update_command = update_stage[COMMAND_LSB +: COMMAND_WIDTH];
  assign update_requester = update_stage[REQUESTER_LSB +: PEER_WIDTH];

  assign result_addr = result_stage[0 +: LOOKUP_ADDR_WIDTH];
  assign result_command = result_stage[COMMAND_LSB +: COMMAND_WIDTH];
  assign result_requester = result_stage[REQUESTER_LSB +: PEER_WIDTH];
  assign result_meta = result_stage[META_LSB +: META_WIDTH];

endmodule
