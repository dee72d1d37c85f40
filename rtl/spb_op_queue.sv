// Op register and the queue that holds ops until a collector is free.
module spb_op_queue
  import spb_part_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_rst_n,   // reset port, one edge ahead of rst_n
  input  logic                  scan_en,
  input  logic                  op_valid,
  input  logic [63:0]           op_data,
  input  logic [31:0]           op_const,
  output logic                  ready,
  input  logic [COLLECTORS-1:0] busy,
  output logic [COLLECTORS-1:0] allocate,
  output part_op_t              allocate_op
);

  localparam int POINTER = $clog2(OP_QUEUE);

  // OP REGISTER
  spb_pkg::op_t fields;
  part_op_t     incoming;
  logic         known_opcode;
  logic         op_clk;
  logic         held_valid;
  part_op_t     held_op;

  assign fields = op_data;
  assign known_opcode = fields.opcode >= spb_pkg::OP_FFMA && fields.opcode <= spb_pkg::OP_ST;

  always_comb begin
    incoming.opcode = fields.opcode;
    incoming.warp = fields.warp;
    incoming.rd = fields.rd;
    incoming.ra = fields.ra;
    incoming.rb = fields.rb;
    incoming.rc = fields.rc;
    incoming.const_sel = fields.const_sel;
    incoming.neg_product = fields.neg_product;
    incoming.neg_addend = fields.neg_addend;
    incoming.constant = op_const;
  end

  spb_icg u_op_icg (
    .clk       (clk),
    .enable    (op_valid),
    .scan_en   (scan_en),
    .gated_clk (op_clk)
  );

  always_ff @(posedge op_clk) begin
    held_op <= incoming;
  end

  // QUEUE
  logic [POINTER-1:0]  write_pointer;
  logic [OP_QUEUE-1:0] read_select;
  logic [POINTER:0]    count;
  logic [POINTER:0]    count_next;
  part_op_t            queued_op;
  logic                push;
  logic                pop;

  spb_entry_store #(
    .DEPTH (OP_QUEUE),
    .WIDTH ($bits(part_op_t))
  ) u_store (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (push),
    .write_index (write_pointer),
    .write_data  (held_op),
    .read_select (read_select),
    .read_data   (queued_op)
  );

  // ALLOCATION
  // An op takes the lowest free collector. The op register bypasses the
  // queue when the queue is empty, so an op enters a collector one edge
  // after the op register.
  logic                  head_valid;
  logic [COLLECTORS-1:0] free;
  logic                  take;

  assign head_valid = count != '0 || held_valid;
  assign allocate_op = (count != '0) ? queued_op : held_op;
  assign free = ~busy;
  assign allocate = head_valid ? (free & (~free + COLLECTORS'(1))) : '0;
  assign take = |allocate;
  assign pop = take && count != '0;
  assign push = held_valid && !(take && count == '0);
  assign count_next = count + (POINTER+1)'(push) - (POINTER+1)'(pop);

  // READY
  // Ready falls as soon as an op waits in the queue. The op then in the op
  // register and the one op that the top sends before it sees ready low
  // fill the other two entries. Ready also takes the reset port, so that it
  // falls in the first cycle of reset while staying a register output.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      write_pointer <= '0;
      read_select <= OP_QUEUE'(1);
      count <= '0;
      ready <= 1'b0;
    end else begin
      held_valid <= op_valid && known_opcode;
      if (push) begin
        write_pointer <= (write_pointer == POINTER'(OP_QUEUE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_select <= {read_select[OP_QUEUE-2:0], read_select[OP_QUEUE-1]};
      end
      count <= count_next;
      ready <= core_rst_n && count_next == '0;
    end
  end

endmodule
