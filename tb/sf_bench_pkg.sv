// Testbench constants, word layouts, random numbers and error reporting
`timescale 1ns / 1ps
package sf_bench_pkg;

  localparam int WAYS = sf_pkg::WAYS;
  localparam int PEERS = 8;
  localparam int SLICES = 4;
  localparam int SETS = 256;
  localparam int SET_KEYS = SLICES * SETS;
  localparam int ENTRIES = 24;
  localparam int POWER_ON_CREDITS = 4;

  // commands
  localparam int CMD_RDS = 0;
  localparam int CMD_RDO = 1;
  localparam int CMD_EVICT = 2;
  localparam int CMD_RESERVED = 3;

  // snoop kinds
  localparam int KIND_FORWARD = 0;
  localparam int KIND_INVALIDATE = 1;
  localparam int KIND_BACK_INVALIDATE = 2;
  localparam int KIND_FLUSH = 3;

  // the one FLUSH word: kind 3, entry 31, every other field zero
  localparam int FLUSH_ENTRY = 31;
  localparam logic [63:0] FLUSH_WORD = {7'd0, 3'd0, 5'(FLUSH_ENTRY), 4'd0, 2'(KIND_FLUSH), 43'd0};

  // completion status
  localparam int STATUS_SHARED = 0;
  localparam int STATUS_EXCLUSIVE = 1;
  localparam int STATUS_EVICTED = 2;
  localparam int STATUS_ERROR = 3;

  // register word addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_ERROR_STATUS = 8'h03;
  localparam logic [7:0] REG_ERROR_LOG = 8'h04;
  localparam logic [7:0] REG_INJECT = 8'h05;
  localparam logic [7:0] REG_COUNT_REQUESTS = 8'h08;
  localparam logic [7:0] REG_COUNT_SNOOPS = 8'h09;
  localparam logic [7:0] REG_COUNT_HITS = 8'h0A;
  localparam logic [7:0] REG_COUNT_MISSES = 8'h0B;
  localparam logic [7:0] REG_COUNT_CORRECTED = 8'h0C;
  localparam logic [7:0] REG_COUNT_UNCORRECTABLE = 8'h0D;
  localparam logic [7:0] REG_COUNT_BACK_INVALIDATIONS = 8'h0E;

  localparam logic [31:0] ID_VALUE = 32'h5F0A_0000 | 32'(WAYS);

  // one way of the filter as the model keeps it
  typedef struct packed {
    logic [1:0] corrupt;
    logic [31:0] presence;
    logic [23:0] tag;
  } way_t;

  typedef way_t [WAYS-1:0] set_state_t;

  // what one lookup does
  typedef struct packed {
    logic hit;
    logic [7:0] sharers;
    logic forward;
    logic invalidate;
    logic [7:0] targets;
    logic victim_valid;
    logic [23:0] victim_tag;
    logic [31:0] victim_presence;
    logic err_corrected;
    logic err_uncorrectable;
    logic [3:0] err_way;
    logic writes;
    logic [3:0] way;
  } outcome_t;

  // error reporting
  int error_count = 0;
  int error_limit = 10;

  function automatic void bench_error(string message);
    error_count++;
    $display("ERROR at %0t: %s", $time, message);
    if (error_count >= error_limit) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // address fields
  function automatic int slice_of(logic [42:0] address);
    return int'(address[10:9]);
  endfunction

  function automatic int set_of(logic [42:0] address);
    return int'(address[18:11]);
  endfunction

  function automatic int set_key_of(logic [42:0] address);
    return int'({address[10:9], address[18:11]});
  endfunction

  function automatic logic [23:0] tag_of(logic [42:0] address);
    return address[42:19];
  endfunction

  function automatic int line_in_sector(logic [42:0] address);
    return int'(address[8:7]);
  endfunction

  function automatic longint line_of(logic [42:0] address);
    return longint'(address[42:7]);
  endfunction

  function automatic longint sector_of(logic [42:0] address);
    return longint'(address[42:9]);
  endfunction

  function automatic logic [42:0] line_address(longint line);
    return {line[35:0], 7'd0};
  endfunction

  function automatic logic [42:0] sector_address(longint sector);
    return {sector[33:0], 9'd0};
  endfunction

  function automatic logic [42:0] make_address(int slice, int set_index, logic [23:0] tag, int line);
    return {tag, 8'(set_index), 2'(slice), 2'(line), 7'd0};
  endfunction

  // words
  function automatic logic [63:0] request_word(logic [42:0] address, int command, int requester,
                                               logic [15:0] transaction_id);
    return {transaction_id, 3'(requester), 2'(command), address};
  endfunction

  function automatic logic [47:0] ring_word(int node, bit response, bit write, bit error,
                                            logic [7:0] register_address, logic [31:0] data);
    return {data, register_address, 2'b00, error, write, response, 3'(node)};
  endfunction

  function automatic int count_ones8(logic [7:0] value);
    int count = 0;
    for (int i = 0; i < 8; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  function automatic int lowest_one8(logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      if (value[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // presence of every line of an entry ORed together
  function automatic logic [7:0] any_line(logic [31:0] presence);
    return presence[7:0] | presence[15:8] | presence[23:16] | presence[31:24];
  endfunction

  // lines of an entry that peer holds
  function automatic logic [3:0] peer_mask(logic [31:0] presence, int peer);
    logic [3:0] mask;
    for (int line = 0; line < 4; line++) begin
      mask[line] = presence[line * 8 + peer];
    end
    return mask;
  endfunction

  // xorshift64* generator, so runs repeat whatever the simulator seeds
  class sf_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678_9ABC_DEF1;
    endfunction

    function int unsigned next32();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next32() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

endpackage
