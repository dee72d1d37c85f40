// Result queue between the FMA lanes and the banks.
module spb_writeback_fma
  import spb_part_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // DISPATCH
  input  logic           issue,
  input  logic [2:0]     warp,
  input  logic [4:0]     rd,
  input  logic [1:0]     beat,
  output logic           space,

  // LANE RESULTS
  input  logic           result_valid,
  input  logic [63:0]    result,

  // BANK WRITE
  output write_request_t write_request,
  input  logic           write_grant,

  // RELEASE
  input  logic           release_full,
  output logic           release_set,
  output logic [7:0]     release_tag
);

  localparam int POINTER = $clog2(FMA_QUEUE);

  // An entry is taken at dispatch with the destination of the beat, and
  // filled when the lanes return it; results come back in dispatch order.
  logic [POINTER-1:0]   issue_pointer;
  logic [POINTER-1:0]   fill_pointer;
  logic [FMA_QUEUE-1:0] head_select;
  logic [POINTER:0]     reserved;
  logic [POINTER:0]     filled;
  logic [9:0]           head_target;
  logic [63:0]          head_data;
  logic [2:0]           head_warp;
  logic [4:0]           head_rd;
  logic [1:0]           head_beat;
  logic                 head_last;

  spb_entry_store #(
    .DEPTH (FMA_QUEUE),
    .WIDTH (10)
  ) u_target (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (issue),
    .write_index (issue_pointer),
    .write_data  ({warp, rd, beat}),
    .read_select (head_select),
    .read_data   (head_target)
  );

  spb_entry_store #(
    .DEPTH (FMA_QUEUE),
    .WIDTH (64)
  ) u_data (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (result_valid),
    .write_index (fill_pointer),
    .write_data  (result),
    .read_select (head_select),
    .read_data   (head_data)
  );

  assign {head_warp, head_rd, head_beat} = head_target;
  assign head_last = head_beat == 2'd3;

  // HEAD
  // The last beat of a destination waits while the previous release of this
  // queue is still held, so that no release is lost.
  assign write_request.valid = filled != '0 && !(head_last && release_full);
  assign write_request.bank = head_rd[1:0];
  assign write_request.row = {head_warp, head_rd[4:2], head_beat};
  assign write_request.data = head_data;

  assign release_set = write_grant && head_last;
  assign release_tag = {head_warp, head_rd};
  assign space = reserved != (POINTER+1)'(FMA_QUEUE);

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pointer <= '0;
      fill_pointer <= '0;
      head_select <= FMA_QUEUE'(1);
      reserved <= '0;
      filled <= '0;
    end else begin
      if (issue) begin
        issue_pointer <= (issue_pointer == POINTER'(FMA_QUEUE - 1)) ? '0 : issue_pointer + 1'b1;
      end
      if (result_valid) begin
        fill_pointer <= (fill_pointer == POINTER'(FMA_QUEUE - 1)) ? '0 : fill_pointer + 1'b1;
      end
      if (write_grant) begin
        head_select <= {head_select[FMA_QUEUE-2:0], head_select[FMA_QUEUE-1]};
      end
      reserved <= reserved + (POINTER+1)'(issue) - (POINTER+1)'(write_grant);
      filled <= filled + (POINTER+1)'(result_valid) - (POINTER+1)'(write_grant);
    end
  end

endmodule
