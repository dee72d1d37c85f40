// Dispatch of one beat a cycle from the oldest complete collector to the FMA lanes.
module spb_dispatch
  import spb_part_pkg::*;
(
  input  logic [COLLECTORS-1:0]                        ready,
  input  logic [COLLECTORS-1:0][SOURCES-1:0][63:0]     operand,
  input  dispatch_info_t [COLLECTORS-1:0]              info,
  input  logic [COLLECTORS-1:0][COLLECTORS-1:0]        older,
  input  logic                                         space,
  output logic [COLLECTORS-1:0]                        take,
  output logic                                         issue,
  output logic [63:0]                                  a,
  output logic [63:0]                                  b,
  output logic [63:0]                                  c,
  output logic                                         neg_product,
  output logic                                         neg_addend,
  output logic [2:0]                                   warp,
  output logic [4:0]                                   rd,
  output logic [1:0]                                   beat
);

  // SELECT
  // The lanes cannot stall, so a beat leaves only while the result queue
  // has an entry for it.
  assign take = oldest(ready & {COLLECTORS{space}}, older);
  assign issue = |take;

  logic [SOURCES-1:0][63:0] selected;
  dispatch_info_t           chosen;

  always_comb begin
    selected = '0;
    chosen = '0;
    for (int i = 0; i < COLLECTORS; i++) begin
      selected = selected | ({SOURCES*64{take[i]}} & operand[i]);
      chosen = chosen | ({$bits(dispatch_info_t){take[i]}} & info[i]);
    end
  end

  // FIXED AND CONSTANT OPERANDS
  assign a = selected[0];
  assign b = chosen.b_one      ? {FP_ONE, FP_ONE}
           : chosen.b_constant ? {chosen.constant, chosen.constant}
           :                     selected[1];
  assign c = chosen.c_neg_zero ? {FP_NEG_ZERO, FP_NEG_ZERO}
           : chosen.c_constant ? {chosen.constant, chosen.constant}
           :                     selected[2];
  assign neg_product = chosen.neg_product;
  assign neg_addend = chosen.neg_addend;
  assign warp = chosen.warp;
  assign rd = chosen.rd;
  assign beat = chosen.beat;

endmodule
