// Snoop-filter slice: 256 sets of WAYS sector entries, one macro per way.
// A lookup reads every way, registers the raw words, corrects them, compares
// tags and picks a victim, then forms the new entry and the result together
// and writes the entry in the next cycle. A younger lookup of the same set
// that read the old word takes the new entry through the bypass.
module sf_slice
  import sf_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         scan_en,
  input  logic [3:0]                   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                   scan_out,
  output logic                         lk_ready,
  input  logic                         lk_valid,
  input  logic [LOOKUP_ADDR_WIDTH-1:0] lk_addr,
  input  logic [COMMAND_WIDTH-1:0]     lk_cmd,
  input  logic [PEER_WIDTH-1:0]        lk_requester,
  input  logic [META_WIDTH-1:0]        lk_meta,
  input  logic                         inj_valid,
  input  logic                         inj_double,
  input  logic [5:0]                   inj_bit_a,
  input  logic [5:0]                   inj_bit_b,
  output logic                         res_valid,
  output logic [LOOKUP_ADDR_WIDTH-1:0] res_addr,
  output logic [COMMAND_WIDTH-1:0]     res_cmd,
  output logic [PEER_WIDTH-1:0]        res_requester,
  output logic [META_WIDTH-1:0]        res_meta,
  output logic                         res_hit,
  output logic [PEERS-1:0]             res_sharers,
  output logic                         res_victim_valid,
  output logic [VICTIM_ADDR_WIDTH-1:0] res_victim_addr,
  output logic [PRESENCE_WIDTH-1:0]    res_victim_presence,
  output logic                         res_err_corrected,
  output logic                         res_err_uncorrectable,
  output logic [WAY_INDEX_WIDTH-1:0]   res_err_way
);

  logic                                  accept;
  logic                                  read_stage_valid;
  logic                                  check_stage_valid;
  logic                                  update_valid;
  logic [SET_WIDTH-1:0]                  pending_set;
  logic [SET_WIDTH-1:0]                  read_stage_set;
  logic [SET_WIDTH-1:0]                  check_stage_set;
  logic [TAG_WIDTH-1:0]                  compare_tag;
  logic [SET_WIDTH-1:0]                  update_set;
  logic [TAG_WIDTH-1:0]                  update_tag;
  logic [LINE_WIDTH-1:0]                 update_line;
  logic [COMMAND_WIDTH-1:0]              update_command;
  logic [PEER_WIDTH-1:0]                 update_requester;
  logic                                  update_writes;
  logic [WAYS-1:0]                       update_way;
  logic                                  write_pending;
  logic [WAYS-1:0]                       write_way;
  logic [ENTRY_WIDTH-1:0]                update_word;
  logic [ENTRY_DATA_WIDTH-1:0]           write_entry;
  logic [WAYS-1:0]                       way_enable;
  logic [WAYS-1:0]                       way_write;
  logic [SET_WIDTH-1:0]                  way_address;
  logic [ENTRY_WIDTH-1:0]                way_write_data;
  logic [WAYS-1:0][ENTRY_WIDTH-1:0]      read_data;
  logic [WAYS-1:0]                       check_select;
  logic [WAYS-1:0]                       compare_select;
  logic [WAYS-1:0][ENTRY_DATA_WIDTH-1:0] corrected_entry;
  logic [WAYS-1:0]                       error_corrected;
  logic [WAYS-1:0]                       error_uncorrectable;
  logic [WAYS-1:0]                       way_hit;
  logic [WAYS-1:0][COUNT_WIDTH-1:0]      sharer_count;
  logic [WAYS-1:0]                       way_corrected;
  logic [WAYS-1:0]                       way_uncorrectable;
  logic [WAYS-1:0][ENTRY_DATA_WIDTH-1:0] stored_entry;
  logic [WAYS-1:0]                       victim;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Slots, sweep and injection
  sf_slice_control u_control (
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .lk_valid(lk_valid),
    .lookup_set(lk_addr[LOOKUP_SET_LSB +: SET_WIDTH]),
    .lk_ready(lk_ready),
    .accept(accept),
    .inj_valid(inj_valid),
    .inj_double(inj_double),
    .inj_bit_a(inj_bit_a),
    .inj_bit_b(inj_bit_b),
    .read_stage_valid(read_stage_valid),
    .check_stage_valid(check_stage_valid),
    .update_valid(update_valid),
    .result_valid(res_valid),
    .pending_set(pending_set),
    .update_writes(update_writes),
    .update_way(update_way),
    .update_set(update_set),
    .update_word(update_word),
    .way_enable(way_enable),
    .way_write(way_write),
    .way_address(way_address),
    .way_write_data(way_write_data)
  );

  // Lookup fields
  sf_lookup_stages u_stages (
    .clk(core_clk),
    .accept(accept),
    .lookup_addr(lk_addr),
    .lookup_command(lk_cmd),
    .lookup_requester(lk_requester),
    .lookup_meta(lk_meta),
    .pending_set(pending_set),
    .read_stage_set(read_stage_set),
    .check_stage_set(check_stage_set),
    .compare_tag(compare_tag),
    .update_set(update_set),
    .update_tag(update_tag),
    .update_line(update_line),
    .update_command(update_command),
    .update_requester(update_requester),
    .result_addr(res_addr),
    .result_command(res_cmd),
    .result_requester(res_requester),
    .result_meta(res_meta)
  );

  // Bypass selects
  sf_bypass u_bypass (
    .clk(core_clk),
    .read_stage_valid(read_stage_valid),
    .read_stage_set(read_stage_set),
    .check_stage_valid(check_stage_valid),
    .check_stage_set(check_stage_set),
    .update_valid(update_valid),
    .update_writes(update_writes),
    .update_way(update_way),
    .update_set(update_set),
    .write_pending(write_pending),
    .write_way(write_way),
    .write_set(res_addr[LOOKUP_SET_LSB +: SET_WIDTH]),
    .check_select(check_select),
    .compare_select(compare_select)
  );

  // Ways
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    sf_way_ram u_ram (
      .clk(core_clk),
      .enable(way_enable[way]),
      .write(way_write[way]),
      .address(way_address),
      .write_data(way_write_data),
      .read_data(read_data[way])
    );

    sf_way_check u_check (
      .clk(core_clk),
      .read_data(read_data[way]),
      .bypass_select(check_select[way]),
      .bypass_data(write_entry),
      .entry(corrected_entry[way]),
      .error_corrected(error_corrected[way]),
      .error_uncorrectable(error_uncorrectable[way])
    );

    sf_way_compare u_compare (
      .clk(core_clk),
      .entry(corrected_entry[way]),
      .error_corrected(error_corrected[way]),
      .error_uncorrectable(error_uncorrectable[way]),
      .bypass_select(compare_select[way]),
      .bypass_data(write_entry),
      .lookup_tag(compare_tag),
      .hit(way_hit[way]),
      .sharer_count(sharer_count[way]),
      .way_corrected(way_corrected[way]),
      .way_uncorrectable(way_uncorrectable[way]),
      .stored_entry(stored_entry[way])
    );
  end

  // Victim
  sf_victim_select u_victim (
    .sharer_count(sharer_count),
    .victim(victim)
  );

  // New entry and result
  sf_entry_update u_update (
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .way_hit(way_hit),
    .victim(victim),
    .way_corrected(way_corrected),
    .way_uncorrectable(way_uncorrectable),
    .way_entry(stored_entry),
    .update_valid(update_valid),
    .update_set(update_set),
    .update_tag(update_tag),
    .update_line(update_line),
    .update_command(update_command),
    .update_requester(update_requester),
    .update_writes(update_writes),
    .update_way(update_way),
    .update_word(update_word),
    .write_pending(write_pending),
    .write_way(write_way),
    .write_entry(write_entry),
    .res_hit(res_hit),
    .res_sharers(res_sharers),
    .res_victim_valid(res_victim_valid),
    .res_victim_addr(res_victim_addr),
    .res_victim_presence(res_victim_presence),
    .res_err_corrected(res_err_corrected),
    .res_err_uncorrectable(res_err_uncorrectable),
    .res_err_way(res_err_way)
  );

endmodule
