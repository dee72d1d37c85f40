// Operand collector holding the sources of one op until they are dispatched or sent.
module spb_collector
  import spb_part_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // ALLOCATION
  input  logic                     allocate,
  input  part_op_t                 allocate_op,
  output logic                     busy,
  output kind_t                    kind,

  // BANK READS
  output logic [BANKS-1:0]         request,
  output logic [BANKS-1:0]         request_more,   // the granted read is not the last beat of its source
  output logic [BANKS-1:0][7:0]    request_row,
  output port_read_t               port_read,
  output logic                     read_first,
  input  logic [BANKS-1:0]         grant,
  input  logic [BANKS-1:0][63:0]   bank_data,

  // DISPATCH
  output logic                     dispatch_ready,
  output logic [SOURCES-1:0][63:0] operand,
  output dispatch_info_t           info,
  input  logic                     dispatch_take,

  // LOAD-STORE LINK
  input  logic                     link_down,
  input  logic                     port_sent        // first request beat of this op has left
);

  // DECODE
  logic                            is_ffma;
  logic                            is_fmul;
  logic                            is_fadd;
  kind_t                           new_kind;
  logic [SOURCES-1:0][4:0]         new_source;
  logic [SOURCES-1:0]              new_need;
  logic [SOURCES-1:0][SOURCES-1:0] new_after;

  assign is_ffma = allocate_op.opcode == spb_pkg::OP_FFMA;
  assign is_fmul = allocate_op.opcode == spb_pkg::OP_FMUL;
  assign is_fadd = allocate_op.opcode == spb_pkg::OP_FADD;

  always_comb begin
    case (allocate_op.opcode)
      spb_pkg::OP_SHFL: new_kind = KIND_SHUFFLE;
      spb_pkg::OP_LD:   new_kind = KIND_LOAD;
      spb_pkg::OP_ST:   new_kind = KIND_STORE;
      default:          new_kind = KIND_ARITH;
    endcase
  end

  assign new_source[0] = allocate_op.ra;
  assign new_source[1] = allocate_op.rb;
  assign new_source[2] = allocate_op.rc;

  assign new_need[0] = 1'b1;
  assign new_need[1] = ((is_ffma || is_fmul) && !allocate_op.const_sel[0]) || new_kind == KIND_STORE;
  assign new_need[2] = (is_ffma || is_fadd) && !allocate_op.const_sel[1];

  // A source waits for the earlier sources in its bank, and a store sends ra before rb.
  always_comb begin
    new_after = '0;
    new_after[1][0] = new_kind == KIND_STORE || allocate_op.ra[1:0] == allocate_op.rb[1:0];
    new_after[2][0] = allocate_op.ra[1:0] == allocate_op.rc[1:0];
    new_after[2][1] = allocate_op.rb[1:0] == allocate_op.rc[1:0];
  end

  // OP FIELDS
  logic                            op_clk;
  logic [2:0]                      warp;
  logic [4:0]                      tag_register;   // rd, or rb for a store
  logic [SOURCES-1:0][2:0]         source_row;
  logic [SOURCES-1:0][BANKS-1:0]   source_bank;
  logic [SOURCES-1:0]              need;
  logic [SOURCES-1:0][SOURCES-1:0] after;
  logic                            b_one;
  logic                            b_constant;
  logic                            c_neg_zero;
  logic                            c_constant;
  logic                            neg_product;
  logic                            neg_addend;
  logic [31:0]                     constant;

  spb_icg u_op_icg (
    .clk       (clk),
    .enable    (allocate),
    .scan_en   (scan_en),
    .gated_clk (op_clk)
  );

  always_ff @(posedge op_clk) begin
    kind <= new_kind;
    warp <= allocate_op.warp;
    tag_register <= (new_kind == KIND_STORE) ? allocate_op.rb : allocate_op.rd;
    need <= new_need;
    after <= new_after;
    b_one <= is_fadd;
    b_constant <= (is_ffma || is_fmul) && allocate_op.const_sel[0];
    c_neg_zero <= is_fmul;
    c_constant <= (is_ffma || is_fadd) && allocate_op.const_sel[1];
    neg_product <= allocate_op.neg_product;
    neg_addend <= allocate_op.neg_addend && !is_fmul;
    constant <= allocate_op.constant;
  end

  for (genvar s = 0; s < SOURCES; s++) begin : gen_field
    logic [2:0]       row;
    logic [BANKS-1:0] bank;

    always_ff @(posedge op_clk) begin
      row <= new_source[s][4:2];
      bank <= BANKS'(1) << new_source[s][1:0];
    end

    assign source_row[s] = row;
    assign source_bank[s] = bank;
  end

  // READ STATE
  logic [SOURCES-1:0]      left;          // beats of the source still to be read
  logic [SOURCES-1:0][1:0] read_beat;
  logic                    granted_any;
  logic                    started;
  logic [SOURCES-1:0]      active;
  logic [SOURCES-1:0]      at_last;
  logic [SOURCES-1:0]      granted;
  logic                    port_kind;
  logic                    rewind;
  logic                    cancel;
  logic                    finish_read;

  for (genvar s = 0; s < SOURCES; s++) begin : gen_source
    assign active[s] = left[s] && !(|(after[s] & left));
    assign at_last[s] = read_beat[s] == 2'd3;
    assign granted[s] = active[s] && |(source_bank[s] & grant);
  end

  // At most one source of a bank is active, so each bank sees one request.
  for (genvar k = 0; k < BANKS; k++) begin : gen_request
    logic [SOURCES-1:0]      hit;
    logic [SOURCES-1:0][7:0] row_term;

    for (genvar s = 0; s < SOURCES; s++) begin : gen_term
      assign hit[s] = active[s] && source_bank[s][k];
      assign row_term[s] = {8{hit[s]}} & {warp, source_row[s], read_beat[s]};
    end

    assign request[k] = |hit;
    assign request_more[k] = |(hit & ~at_last);
    assign request_row[k] = row_term[0] | row_term[1] | row_term[2];
  end

  // PORT READS
  // Shuffles, loads and stores read one source at a time, so the active
  // source alone gives the beat and the bank.
  logic [SOURCES-1:0][1:0]       beat_term;
  logic [SOURCES-1:0][BANKS-1:0] bank_term;

  for (genvar s = 0; s < SOURCES; s++) begin : gen_port_term
    assign beat_term[s] = {2{active[s]}} & read_beat[s];
    assign bank_term[s] = {BANKS{active[s]}} & source_bank[s];
  end

  always_comb begin
    port_read.kind = (kind != KIND_STORE) ? spb_pkg::LS_LOAD_ADDR
                   : active[1]            ? spb_pkg::LS_STORE_DATA
                   :                        spb_pkg::LS_STORE_ADDR;
    port_read.warp = warp;
    port_read.target = tag_register;
    port_read.beat = beat_term[0] | beat_term[1] | beat_term[2];
    port_read.bank = bank_term[0] | bank_term[1] | bank_term[2];
    port_read.last = |(active & at_last) && !(|(left & ~active));
  end

  assign read_first = !granted_any;
  assign port_kind = kind == KIND_LOAD || kind == KIND_STORE;
  assign rewind = busy && port_kind && link_down && !started;
  assign cancel = busy && port_kind && link_down && started;
  assign finish_read = busy && kind != KIND_ARITH && |granted && port_read.last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left <= '0;
      read_beat <= '0;
      granted_any <= 1'b0;
      started <= 1'b0;
    end else if (allocate) begin
      left <= new_need;
      read_beat <= '0;
      granted_any <= 1'b0;
      started <= 1'b0;
    end else if (rewind) begin
      left <= need;
      read_beat <= '0;
      granted_any <= 1'b0;
    end else if (cancel) begin
      left <= '0;
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        if (granted[s]) begin
          read_beat[s] <= read_beat[s] + 2'd1;
          left[s] <= !at_last[s];
        end
      end
      granted_any <= granted_any || |granted;
      started <= started || port_sent;
    end
  end

  // CAPTURE
  // Bank data of a read granted in cycle g is in the bank read-data
  // register in cycle g+2; the two stages below line up the beat enables.
  logic [SOURCES-1:0][BEATS-1:0] capture_next;
  logic [SOURCES-1:0][BEATS-1:0] capture_early;
  logic [SOURCES-1:0][BEATS-1:0] capture;
  logic [SOURCES-1:0][BEATS-1:0] present;
  logic [SOURCES-1:0][63:0]      capture_data;

  for (genvar s = 0; s < SOURCES; s++) begin : gen_capture
    logic [BANKS-1:0][63:0] term;

    for (genvar b = 0; b < BEATS; b++) begin : gen_beat
      assign capture_next[s][b] = granted[s] && kind == KIND_ARITH && read_beat[s] == 2'(b);
    end

    for (genvar k = 0; k < BANKS; k++) begin : gen_bank
      assign term[k] = {64{source_bank[s][k]}} & bank_data[k];
    end

    assign capture_data[s] = term[0] | term[1] | term[2] | term[3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_early <= '0;
      capture <= '0;
    end else begin
      capture_early <= capture_next;
      capture <= capture_early;
    end
  end

  logic [63:0] stored [SOURCES][BEATS];

  for (genvar s = 0; s < SOURCES; s++) begin : gen_store
    for (genvar b = 0; b < BEATS; b++) begin : gen_beat
      logic        gated_clk;
      logic [63:0] value;

      spb_icg u_icg (
        .clk       (clk),
        .enable    (capture[s][b]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= capture_data[s];
      end

      assign stored[s][b] = value;
    end
  end

  // DISPATCH
  // The beat is held twice. The one-hot operand_beat drives only the
  // operand select, whose 768 loads would otherwise put a long buffer tree
  // in front of dispatch_ready and the writeback reservation.
  logic [1:0]         dispatch_beat;
  logic [BEATS-1:0]   operand_beat;   // one-hot copy of dispatch_beat
  logic [SOURCES-1:0] beat_present;

  for (genvar s = 0; s < SOURCES; s++) begin : gen_operand
    logic [BEATS-1:0][63:0] term;

    for (genvar b = 0; b < BEATS; b++) begin : gen_beat
      assign term[b] = {64{operand_beat[b]}} & stored[s][b];
    end

    assign beat_present[s] = present[s][dispatch_beat];
    assign operand[s] = term[0] | term[1] | term[2] | term[3];
  end

  assign dispatch_ready = busy && kind == KIND_ARITH && &(beat_present | ~need);

  always_comb begin
    info.warp = warp;
    info.rd = tag_register;
    info.beat = dispatch_beat;
    info.b_one = b_one;
    info.b_constant = b_constant;
    info.c_neg_zero = c_neg_zero;
    info.c_constant = c_constant;
    info.neg_product = neg_product;
    info.neg_addend = neg_addend;
    info.constant = constant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present <= '0;
      dispatch_beat <= '0;
    end else if (allocate) begin
      present <= '0;
      dispatch_beat <= '0;
    end else begin
      present <= present | capture;
      dispatch_beat <= dispatch_beat + 2'(dispatch_take);
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      operand_beat <= BEATS'(1);
    end else if (dispatch_take) begin
      operand_beat <= {operand_beat[BEATS-2:0], operand_beat[BEATS-1]};
    end
  end

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (allocate) begin
      busy <= 1'b1;
    end else if ((dispatch_take && dispatch_beat == 2'd3) || finish_read || cancel) begin
      busy <= 1'b0;
    end
  end

endmodule
