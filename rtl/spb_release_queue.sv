// Release register, fed round-robin from one held release per source.
module spb_release_queue
  import spb_part_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                core_rst_n,   // reset port, one edge ahead of rst_n
  input  logic                                scan_en,
  input  logic [RELEASE_SOURCES-1:0]          set,
  input  logic [RELEASE_SOURCES-1:0][7:0]     set_tag,
  output logic [RELEASE_SOURCES-1:0]          full,
  output logic                                rel_valid,
  output logic [7:0]                          rel_tag
);

  // HELD RELEASES
  // Releases of the FMA, shuffle, load and store paths can fall in one
  // cycle. Each path holds one release here and waits while it is full
  // (the writeback queues keep the last beat of a destination, the load
  // unit keeps its slot and a store does not start). The merge serves a
  // held release within four cycles, and the release register passes one
  // per cycle, so no release is lost.
  logic [RELEASE_SOURCES-1:0]      held;
  logic [RELEASE_SOURCES-1:0][7:0] held_tag;
  logic [RELEASE_SOURCES-1:0]      first;
  logic [RELEASE_SOURCES-1:0]      pick;
  logic [7:0]                      picked_tag;

  for (genvar s = 0; s < RELEASE_SOURCES; s++) begin : gen_source
    logic       tag_clk;
    logic [7:0] tag;

    spb_icg u_icg (
      .clk       (clk),
      .enable    (set[s]),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= set_tag[s];
    end

    assign held_tag[s] = tag;
  end

  spb_round_robin #(
    .WIDTH (RELEASE_SOURCES)
  ) u_pick (
    .request (held),
    .first   (first),
    .grant   (pick)
  );

  always_comb begin
    picked_tag = '0;
    for (int s = 0; s < RELEASE_SOURCES; s++) begin
      picked_tag = picked_tag | ({8{pick[s]}} & held_tag[s]);
    end
  end

  assign full = held;

  // RELEASE REGISTER
  // The valid also takes the reset port, so that it falls in the first
  // cycle of reset with no gate after the register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      first <= RELEASE_SOURCES'(1);
      rel_valid <= 1'b0;
    end else begin
      held <= set | (held & ~pick);
      if (|held) begin
        first <= {pick[RELEASE_SOURCES-2:0], pick[RELEASE_SOURCES-1]};
      end
      rel_valid <= core_rst_n && |held;
    end
  end

  always_ff @(posedge clk) begin
    rel_tag <= picked_tag;
  end

endmodule
