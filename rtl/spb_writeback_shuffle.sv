// Shuffle-in register and the writeback queue of shuffle returns.
module spb_writeback_shuffle
  import spb_part_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // CROSSBAR RETURN
  input  logic           shf_in_valid,
  input  logic [63:0]    shf_in_data,

  // RESERVATION AT SHUFFLE START
  input  logic           start,
  input  logic [2:0]     warp,
  input  logic [4:0]     rd,
  output logic           block_free,

  // BANK WRITE
  output write_request_t write_request,
  input  logic           write_grant,

  // RELEASE
  input  logic           release_full,
  output logic           release_set,
  output logic [7:0]     release_tag
);

  localparam int BLOCK   = $clog2(SHUFFLE_BLOCKS);
  localparam int POINTER = $clog2(SHUFFLE_QUEUE);

  // SHUFFLE-IN REGISTER
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= shf_in_valid;
    end
  end

  spb_icg u_in_icg (
    .clk       (clk),
    .enable    (shf_in_valid),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= shf_in_data;
  end

  // QUEUE
  // The returns cannot be stalled, so each shuffle reserves a block of four
  // entries before it reads its source. The top returns shuffles in issue
  // order, so blocks fill in the order they were reserved. The entry written
  // from the shuffle-in register is the writeback register and requests its
  // bank in the same cycle. A block is held for about fifteen cycles, from
  // the first source read to the last bank write, so four blocks keep one
  // shuffle every four cycles.
  logic [BLOCK-1:0]   reserve_block;
  logic [BLOCK:0]     blocks_used;
  logic [POINTER-1:0] fill_pointer;
  logic [POINTER-1:0] head_pointer;
  logic [POINTER:0]   filled;
  logic [7:0]         head_target;
  logic [63:0]        head_data;
  logic [1:0]         head_beat;
  logic               head_last;

  spb_entry_store #(
    .DEPTH (SHUFFLE_BLOCKS),
    .WIDTH (8)
  ) u_target (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (start),
    .write_index (reserve_block),
    .write_data  ({warp, rd}),
    .read_select (SHUFFLE_BLOCKS'(1) << head_pointer[POINTER-1:2]),
    .read_data   (head_target)
  );

  spb_entry_store #(
    .DEPTH (SHUFFLE_QUEUE),
    .WIDTH (64)
  ) u_data (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (in_valid),
    .write_index (fill_pointer),
    .write_data  (in_data),
    .read_select (SHUFFLE_QUEUE'(1) << head_pointer),
    .read_data   (head_data)
  );

  assign head_beat = head_pointer[1:0];
  assign head_last = head_beat == 2'd3;

  assign write_request.valid = filled != '0 && !(head_last && release_full);
  assign write_request.bank = head_target[1:0];
  assign write_request.row = {head_target[7:2], head_beat};
  assign write_request.data = head_data;

  assign release_set = write_grant && head_last;
  assign release_tag = head_target;
  assign block_free = blocks_used != (BLOCK+1)'(SHUFFLE_BLOCKS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_block <= '0;
      blocks_used <= '0;
      fill_pointer <= '0;
      head_pointer <= '0;
      filled <= '0;
    end else begin
      reserve_block <= reserve_block + BLOCK'(start);
      blocks_used <= blocks_used + (BLOCK+1)'(start) - (BLOCK+1)'(release_set);
      fill_pointer <= fill_pointer + POINTER'(in_valid);
      head_pointer <= head_pointer + POINTER'(write_grant);
      filled <= filled + (POINTER+1)'(in_valid) - (POINTER+1)'(write_grant);
    end
  end

endmodule
