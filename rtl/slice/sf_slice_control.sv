// Slot control, initialization sweep and error injection of the slice.
// After a reset the macro pins write zeros to one set a cycle in every way,
// and lk_ready rises when the last set is written. A lookup then reads all
// ways on the first edge that is not 1, 3 or 5 edges after an earlier read.
// Edge r+5 is the write of the read at r, so all reads within six edges share
// one parity and a lookup every two cycles never waits more than one edge.
module sf_slice_control
  import sf_pkg::*;
(
  input  logic                         clk,
  input  logic                         core_rst_n,
  input  logic                         lk_valid,
  input  logic [SET_WIDTH-1:0]         lookup_set,
  output logic                         lk_ready,
  output logic                         accept,
  input  logic                         inj_valid,
  input  logic                         inj_double,
  input  logic [5:0]                   inj_bit_a,
  input  logic [5:0]                   inj_bit_b,
  output logic                         read_stage_valid,
  output logic                         check_stage_valid,
  output logic                         update_valid,
  output logic                         result_valid,
  input  logic [SET_WIDTH-1:0]         pending_set,
  input  logic                         update_writes,
  input  logic [WAYS-1:0]              update_way,
  input  logic [SET_WIDTH-1:0]         update_set,
  input  logic [ENTRY_WIDTH-1:0]       update_word,
  output logic [WAYS-1:0]              way_enable,
  output logic [WAYS-1:0]              way_write,
  output logic [SET_WIDTH-1:0]         way_address,
  output logic [ENTRY_WIDTH-1:0]       way_write_data
);

  logic                   sweep_next;
  logic                   lookup_pending;
  logic                   lookup_waiting;
  logic                   read_next;
  logic                   read_slot;
  logic [3:0]             read_history;
  logic                   write_next;
  logic [SET_WIDTH-1:0]   read_set;
  logic                   inject_consume;
  logic                   inject_armed;
  logic                   inject_double;
  logic [5:0]             inject_bit_a;
  logic [5:0]             inject_bit_b;
  logic [ENTRY_WIDTH-1:0] inject_mask;

  // Initialization sweep: the address register counts the sets
  assign sweep_next = ~lk_ready & (way_address != SET_WIDTH'(SETS - 1));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lk_ready <= 1'b0;
    end else if (~sweep_next) begin
      lk_ready <= 1'b1;
    end
  end

  // Lookup register and read slot of the next edge
  assign accept = lk_valid & lk_ready;
  assign lookup_waiting = accept | (lookup_pending & ~read_slot);
  assign read_next = lookup_waiting & ~read_slot & ~read_history[1] & ~read_history[3];
  assign write_next = update_valid & update_writes;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lookup_pending <= 1'b0;
      read_slot <= 1'b0;
      read_history <= '0;
    end else begin
      lookup_pending <= lookup_waiting & ~read_next;
      read_slot <= read_next;
      read_history <= {read_history[2:0], read_slot};
    end
  end

  // Stage valids: edges since the read
  assign read_stage_valid = read_history[0];
  assign check_stage_valid = read_history[1];
  assign update_valid = read_history[3];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= read_history[3];
    end
  end

  // Set of the next read: a lookup held by a write slot, else the new one
  assign read_set = (lookup_pending & ~read_slot) ? pending_set : lookup_set;

  // Macro pins, registered for the next edge
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      way_address <= '0;
      way_write <= '1;
      way_enable <= '1;
    end else if (sweep_next) begin
      way_address <= way_address + 1'b1;
      way_write <= '1;
      way_enable <= '1;
    end else begin
      way_address <= write_next ? update_set : read_set;
      way_write <= {WAYS{write_next}} & update_way;
      way_enable <= ({WAYS{write_next}} & update_way) | {WAYS{read_next}};
    end
  end

  // Injection arming
  // The port is only registered here, so the arm applies from the next write on and the
  // input pins see one flop and no decode.
  assign inject_consume = inject_armed & write_next;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      inject_armed <= 1'b0;
    end else begin
      inject_armed <= inj_valid | (inject_armed & ~inject_consume);
    end
  end

  always_ff @(posedge clk) begin
    if (inj_valid) begin
      inject_double <= inj_double;
      inject_bit_a <= inj_bit_a;
      inject_bit_b <= inj_bit_b;
    end
  end

  always_comb begin
    inject_mask = '0;
    inject_mask[inject_bit_a] = inject_consume;
    inject_mask[inject_bit_b] = inject_mask[inject_bit_b] | (inject_consume & inject_double);
  end

  // Write word; zero from reset so that the sweep writes zeros
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      way_write_data <= '0;
    end else if (write_next) begin
      way_write_data <= update_word ^ inject_mask;
    end
  end

endmodule
