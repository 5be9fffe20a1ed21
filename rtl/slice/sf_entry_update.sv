// Lookup decision, new entry and result of the slice.
// The hit, victim and error flags of every way are registered at the end of
// the compare stage. The update stage selects the hit way, or the victim on a
// miss, forms the new entry from the command, encodes it and loads the write
// register and the result register together. The write goes to the macros in
// the following cycle.
module sf_entry_update
  import sf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  core_rst_n,
  input  logic [WAYS-1:0]                       way_hit,
  input  logic [WAYS-1:0]                       victim,
  input  logic [WAYS-1:0]                       way_corrected,
  input  logic [WAYS-1:0]                       way_uncorrectable,
  input  logic [WAYS-1:0][ENTRY_DATA_WIDTH-1:0] way_entry,
  input  logic                                  update_valid,
  input  logic [SET_WIDTH-1:0]                  update_set,
  input  logic [TAG_WIDTH-1:0]                  update_tag,
  input  logic [LINE_WIDTH-1:0]                 update_line,
  input  logic [COMMAND_WIDTH-1:0]              update_command,
  input  logic [PEER_WIDTH-1:0]                 update_requester,
  output logic                                  update_writes,
  output logic [WAYS-1:0]                       update_way,
  output logic [ENTRY_WIDTH-1:0]                update_word,
  output logic                                  write_pending,
  output logic [WAYS-1:0]                       write_way,
  output logic [ENTRY_DATA_WIDTH-1:0]           write_entry,
  output logic                                  res_hit,
  output logic [PEERS-1:0]                      res_sharers,
  output logic                                  res_victim_valid,
  output logic [VICTIM_ADDR_WIDTH-1:0]          res_victim_addr,
  output logic [PRESENCE_WIDTH-1:0]             res_victim_presence,
  output logic                                  res_err_corrected,
  output logic                                  res_err_uncorrectable,
  output logic [WAY_INDEX_WIDTH-1:0]            res_err_way
);

  logic [WAYS-1:0]             hit_way;
  logic [WAYS-1:0]             victim_way;
  logic [WAYS-1:0]             corrected_way;
  logic [WAYS-1:0]             uncorrectable_way;
  logic                        hit;
  logic [ENTRY_DATA_WIDTH-1:0] old_entry;
  logic [TAG_WIDTH-1:0]        old_tag;
  logic [PRESENCE_WIDTH-1:0]   old_presence;
  logic [PEERS-1:0]            old_line_presence;
  logic [PEERS-1:0]            requester_bit;
  logic                        is_read;
  logic [PEERS-1:0]            new_line_presence;
  logic [PRESENCE_WIDTH-1:0]   new_presence;
  logic [ENTRY_DATA_WIDTH-1:0] new_data;
  logic [CHECK_WIDTH-1:0]      new_check;
  logic                        victim_live;
  logic [WAYS-1:0]             error_way;
  logic [WAY_INDEX_WIDTH-1:0]  lowest_error_way;

  // Decision register
  always_ff @(posedge clk) begin
    hit_way <= way_hit;
    victim_way <= victim;
    corrected_way <= way_corrected;
    uncorrectable_way <= way_uncorrectable;
  end

  // Selected way
  assign hit = |hit_way;
  assign update_way = hit ? hit_way : victim_way;

  for (genvar bit_index = 0; bit_index < ENTRY_DATA_WIDTH; bit_index++) begin : g_select
    logic [WAYS-1:0] column;

    for (genvar way = 0; way < WAYS; way++) begin : g_way
      assign column[way] = way_entry[way][bit_index];
    end

    assign old_entry[bit_index] = |(column & update_way);
  end

  assign old_tag = old_entry[ENTRY_TAG_LSB +: TAG_WIDTH];
  assign old_presence = old_entry[ENTRY_PRESENCE_LSB +: PRESENCE_WIDTH];
  assign old_line_presence = old_presence[update_line*PEERS +: PEERS];

  // New presence of the looked-up line
  assign requester_bit = PEERS'(1) << update_requester;
  assign is_read = (update_command == CMD_SHARED_READ) | (update_command == CMD_OWNERSHIP_READ);
  assign update_writes = is_read | ((update_command == CMD_EVICT) & hit);

  always_comb begin
    case (update_command)
      CMD_SHARED_READ: new_line_presence = ({PEERS{hit}} & old_line_presence) | requester_bit;
      CMD_OWNERSHIP_READ: new_line_presence = requester_bit;
      default: new_line_presence = old_line_presence & ~requester_bit;
    endcase
  end

  // New entry: other lines kept on a hit, cleared on an allocation
  for (genvar line = 0; line < LINES; line++) begin : g_line
    assign new_presence[line*PEERS +: PEERS] = (LINE_WIDTH'(line) == update_line)
                                             ? new_line_presence
                                             : {PEERS{hit}} & old_presence[line*PEERS +: PEERS];
  end

  assign new_data = {new_presence, update_tag};

  sf_ecc_encode u_encode (
    .data(new_data),
    .check(new_check)
  );

  assign update_word = {new_check, new_data};

  // Entry being written, kept for the bypass
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= update_valid & update_writes;
    end
  end

  // The entry is held until the next update, because a lookup reading at the
  // write edge takes it into its check stage one cycle after the write.
  always_ff @(posedge clk) begin
    if (update_valid) begin
      write_way <= update_way;
      write_entry <= new_data;
    end
  end

  // Victim with live sharers
  assign victim_live = ~hit & is_read & |old_presence;

  // Lowest way with an error
  assign error_way = corrected_way | uncorrectable_way;

  always_comb begin
    lowest_error_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (error_way[way]) begin
        lowest_error_way = WAY_INDEX_WIDTH'(way);
      end
    end
  end

  // Result register
  always_ff @(posedge clk) begin
    res_hit <= hit;
    res_sharers <= {PEERS{hit}} & old_line_presence;
    res_victim_valid <= victim_live;
    res_victim_addr <= {VICTIM_ADDR_WIDTH{victim_live}} & {old_tag, update_set};
    res_victim_presence <= {PRESENCE_WIDTH{victim_live}} & old_presence;
    res_err_corrected <= |corrected_way;
    res_err_uncorrectable <= |uncorrectable_way;
    res_err_way <= lowest_error_way;
  end

endmodule
