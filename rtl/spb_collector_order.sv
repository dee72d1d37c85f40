// Allocation order of the collectors and the read turns of shuffles, loads and stores.
module spb_collector_order
  import spb_part_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [COLLECTORS-1:0]                 allocate,
  input  logic [COLLECTORS-1:0]                 busy,
  input  kind_t [COLLECTORS-1:0]                kind,
  input  port_read_t [COLLECTORS-1:0]           port_read,
  input  logic [COLLECTORS-1:0]                 read_first,
  input  logic [COLLECTORS-1:0]                 granted,
  input  logic                                  shuffle_may_start,
  input  logic                                  port_credit,
  input  logic                                  load_slot_free,
  input  logic                                  store_release_free,
  output logic [COLLECTORS-1:0]                 read_enable,
  output logic [COLLECTORS-1:0][COLLECTORS-1:0] older,
  output logic [COLLECTORS-1:0]                 port_turn,
  output logic                                  shuffle_read,
  output logic                                  shuffle_start,
  output logic [2:0]                            shuffle_warp,
  output logic [4:0]                            shuffle_rd,
  output logic [BANKS-1:0]                      shuffle_bank,
  output logic                                  port_read_valid,
  output port_read_t                            port_info
);

  // AGE MATRIX
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      for (int i = 0; i < COLLECTORS; i++) begin
        if (allocate[i]) begin
          older[i] <= busy;
        end else begin
          older[i] <= older[i] & ~allocate;
        end
      end
    end
  end

  // TURNS
  // Shuffle sources leave through the one shuffle-out register and load-store
  // sources through the one request register, so in each class only the
  // oldest op may read.
  logic [COLLECTORS-1:0] shuffle_members;
  logic [COLLECTORS-1:0] port_members;
  logic [COLLECTORS-1:0] shuffle_turn;

  for (genvar c = 0; c < COLLECTORS; c++) begin : gen_member
    assign shuffle_members[c] = busy[c] && kind[c] == KIND_SHUFFLE;
    assign port_members[c] = busy[c] && (kind[c] == KIND_LOAD || kind[c] == KIND_STORE);
  end

  assign shuffle_turn = oldest(shuffle_members, older);
  assign port_turn = oldest(port_members, older);

  // READ ENABLES
  // A shuffle starts only with a staging credit and a free writeback block,
  // a load only with a free slot, and a store only once the previous store's
  // release has left, since the store release register holds one.
  for (genvar c = 0; c < COLLECTORS; c++) begin : gen_enable
    logic shuffle_go;
    logic port_go;
    logic port_start;

    assign shuffle_go = shuffle_turn[c] && (!read_first[c] || shuffle_may_start);
    assign port_start = (kind[c] == KIND_LOAD) ? load_slot_free : store_release_free;
    assign port_go = port_turn[c] && port_credit && (!read_first[c] || port_start);
    assign read_enable[c] = kind[c] == KIND_ARITH || shuffle_go || port_go;
  end

  // PORT READ SELECTION
  always_comb begin
    shuffle_warp = '0;
    shuffle_rd = '0;
    shuffle_bank = '0;
    port_info = '0;
    for (int c = 0; c < COLLECTORS; c++) begin
      if (shuffle_turn[c]) begin
        shuffle_warp = port_read[c].warp;
        shuffle_rd = port_read[c].target;
        shuffle_bank = port_read[c].bank;
      end
      if (port_turn[c]) begin
        port_info = port_read[c];
      end
    end
  end

  assign shuffle_read = |(shuffle_turn & granted);
  assign shuffle_start = |(shuffle_turn & granted & read_first);
  assign port_read_valid = |(port_turn & granted);

endmodule
