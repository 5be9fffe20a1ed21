// Tag compare and sharer count of one way.
// The bypass select replaces the corrected entry whole with the entry that
// the lookup two reads older has just made, and this is the only logic in
// front of the compare. An uncorrectable way is seen with no presence bits,
// so it is free for this lookup. The entry is registered for the update stage.
module sf_way_compare
  import sf_pkg::*;
(
  input  logic                        clk,
  input  logic [ENTRY_DATA_WIDTH-1:0] entry,
  input  logic                        error_corrected,
  input  logic                        error_uncorrectable,
  input  logic                        bypass_select,
  input  logic [ENTRY_DATA_WIDTH-1:0] bypass_data,
  input  logic [TAG_WIDTH-1:0]        lookup_tag,
  output logic                        hit,
  output logic [COUNT_WIDTH-1:0]      sharer_count,
  output logic                        way_corrected,
  output logic                        way_uncorrectable,
  output logic [ENTRY_DATA_WIDTH-1:0] stored_entry
);

  logic                      keep_presence;
  logic [TAG_WIDTH-1:0]      tag;
  logic [PRESENCE_WIDTH-1:0] presence;
  logic [PEERS-1:0]          sharers;
  logic [3:0][1:0]           pair_count;
  logic [1:0][2:0]           quad_count;

  // Bypass and free marking
  assign keep_presence = ~bypass_select & ~error_uncorrectable;

  assign tag = ({TAG_WIDTH{bypass_select}} & bypass_data[ENTRY_TAG_LSB +: TAG_WIDTH])
             | ({TAG_WIDTH{~bypass_select}} & entry[ENTRY_TAG_LSB +: TAG_WIDTH]);

  assign presence = ({PRESENCE_WIDTH{bypass_select}} & bypass_data[ENTRY_PRESENCE_LSB +: PRESENCE_WIDTH])
                  | ({PRESENCE_WIDTH{keep_presence}} & entry[ENTRY_PRESENCE_LSB +: PRESENCE_WIDTH]);

  // Hit
  assign hit = (tag == lookup_tag) & |presence;

  // Sharer count
  assign sharers = presence[0 +: PEERS]
                 | presence[PEERS +: PEERS]
                 | presence[2*PEERS +: PEERS]
                 | presence[3*PEERS +: PEERS];

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    assign pair_count[pair] = {1'b0, sharers[2*pair]} + {1'b0, sharers[2*pair+1]};
  end

  for (genvar quad = 0; quad < 2; quad++) begin : g_quad
    assign quad_count[quad] = {1'b0, pair_count[2*quad]} + {1'b0, pair_count[2*quad+1]};
  end

  assign sharer_count = {1'b0, quad_count[0]} + {1'b0, quad_count[1]};

  // Errors of read ways only
  assign way_corrected = error_corrected & ~bypass_select;
  assign way_uncorrectable = error_uncorrectable & ~bypass_select;

  // Entry for the update stage
  always_ff @(posedge clk) begin
    stored_entry <= {presence, tag};
  end

endmodule
