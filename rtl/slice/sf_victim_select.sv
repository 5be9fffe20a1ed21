// Victim way: fewest sharers, lowest way on a tie.
// A free way has a sharer count of zero, so the lowest free way wins first.
// Every pair of ways is compared in parallel and a way wins when it is below
// every lower way and not above any higher way, which gives a one-hot result.
module sf_victim_select
  import sf_pkg::*;
(
  input  logic [WAYS-1:0][COUNT_WIDTH-1:0] sharer_count,
  output logic [WAYS-1:0]                  victim
);

  logic [WAYS-1:0][WAYS-1:0] beats;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    for (genvar other = 0; other < WAYS; other++) begin : g_other
      if (other > way) begin : g_higher
        assign beats[way][other] = sharer_count[way] <= sharer_count[other];
      end else if (other < way) begin : g_lower
        assign beats[way][other] = ~beats[other][way];
      end else begin : g_self
        assign beats[way][other] = 1'b1;
      end
    end

    assign victim[way] = &beats[way];
  end

endmodule
