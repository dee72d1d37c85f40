// Round-robin arbiter of one bank over the collector reads and the writeback queue heads.
module spb_bank_arbiter
  import spb_part_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [REQUESTERS-1:0] request,
  input  logic [COLLECTORS-1:0] request_more,
  output logic [REQUESTERS-1:0] grant,
  output logic                  waited
);

  logic [REQUESTERS-1:0] first;
  logic                  hold;

  spb_round_robin #(
    .WIDTH (REQUESTERS)
  ) u_pick (
    .request (request),
    .first   (first),
    .grant   (grant)
  );

  // A collector keeps first place until the fourth beat of its source is
  // granted. The beats of one source then come back in consecutive cycles,
  // and two collectors that read the same banks take turns by source rather
  // than by beat, which keeps each one's lifetime at the conflict-free length.
  assign hold = |(grant[COLLECTORS-1:0] & request_more);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= REQUESTERS'(1);
    end else if (|request) begin
      first <= hold ? grant : {grant[REQUESTERS-2:0], grant[REQUESTERS-1]};
    end
  end

  assign waited = |(request & ~grant);

endmodule
