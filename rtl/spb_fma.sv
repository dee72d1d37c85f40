// Binary32 fused multiply-add lane with a single rounding to nearest even.
module spb_fma (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic        neg_product,
  input  logic        neg_addend,
  output logic        out_valid,
  output logic [31:0] result
);

  localparam int FMA_STAGES = 5;

  // CLOCK GATES AND VALID PIPELINE
  logic [FMA_STAGES-1:0] valid;
  logic [FMA_STAGES-1:0] stage_enable;
  logic [FMA_STAGES-1:0] stage_clk;

  assign stage_enable = {valid[FMA_STAGES-2:0], in_valid} | {FMA_STAGES{~rst_n}};

  for (genvar stage = 0; stage < FMA_STAGES; stage++) begin : gen_gate
    spb_icg u_icg (
      .clk       (clk),
      .enable    (stage_enable[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[FMA_STAGES-2:0], in_valid};
    end
  end

  assign out_valid = valid[FMA_STAGES-1];

  // STAGE 1: OPERAND REGISTERS
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic        negate_product;
  logic        negate_addend;

  always_ff @(posedge stage_clk[0]) begin
    operand_a <= a;
    operand_b <= b;
    operand_c <= c;
    negate_product <= neg_product;
    negate_addend <= neg_addend;
  end

  // Operand decode
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [23:0] c_significand;
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [7:0]  c_exponent;
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        a_infinite;
  logic        b_infinite;
  logic        c_infinite;
  logic        a_nan;
  logic        b_nan;
  logic        c_nan;

  spb_fma_unpack u_unpack_a (
    .value       (operand_a[30:0]),
    .significand (a_significand),
    .exponent    (a_exponent),
    .zero        (a_zero),
    .infinite    (a_infinite),
    .nan         (a_nan)
  );

  spb_fma_unpack u_unpack_b (
    .value       (operand_b[30:0]),
    .significand (b_significand),
    .exponent    (b_exponent),
    .zero        (b_zero),
    .infinite    (b_infinite),
    .nan         (b_nan)
  );

  spb_fma_unpack u_unpack_c (
    .value       (operand_c[30:0]),
    .significand (c_significand),
    .exponent    (c_exponent),
    .zero        (c_zero),
    .infinite    (c_infinite),
    .nan         (c_nan)
  );

  logic product_sign;
  logic addend_sign;
  logic subtract;

  assign product_sign = operand_a[31] ^ operand_b[31] ^ negate_product;
  assign addend_sign = operand_c[31] ^ negate_addend;
  assign subtract = product_sign ^ addend_sign;

  // Exponents
  // From the top, the sum window holds a sign bit, the addend, two guard
  // bits, the product and two bits below it. An addend shift of 0 puts the
  // addend LSB 50 bits above the product LSB.
  logic [9:0] exponent_sum;    // Ea + Eb - 100
  logic [9:0] align_shift;     // Ea + Eb - Ec - 100
  logic [8:0] limit;           // Ea + Eb - 101, left shift that reaches the subnormal range
  logic       addend_far;
  logic       product_tiny;

  assign exponent_sum = {2'b00, a_exponent} + {2'b00, b_exponent} - 10'd100;
  assign align_shift = exponent_sum - {2'b00, c_exponent};
  assign limit = exponent_sum[8:0] - 9'd1;

  // An addend 51 or more bits above the product LSB is the result itself:
  // the product then stays below a quarter of its ulp, also after a borrow.
  assign addend_far = align_shift[9] & ~c_zero;
  assign product_tiny = exponent_sum[9] | (exponent_sum == 10'd0);

  // Special results
  logic       product_zero;
  logic       result_nan;
  logic       result_infinite;
  logic       special;
  logic [31:0] special_value;

  assign product_zero = a_zero | b_zero;
  assign result_nan = a_nan | b_nan | c_nan | (a_infinite & b_zero) | (a_zero & b_infinite) | ((a_infinite | b_infinite) & c_infinite & subtract);
  assign result_infinite = a_infinite | b_infinite | c_infinite;

  // A product below 2^-152 with a zero addend rounds to a zero with the
  // product sign. The window cannot place it, so it is taken here.
  assign special = result_nan | result_infinite | product_zero | addend_far | (c_zero & product_tiny);

  always_comb begin
    if (result_nan) begin
      special_value = 32'h7fc0_0000;
    end else if (result_infinite) begin
      special_value = {(a_infinite | b_infinite) ? product_sign : addend_sign, 8'hff, 23'd0};
    end else if (product_zero & c_zero) begin
      special_value = {product_sign & addend_sign, 31'd0};
    end else if (c_zero) begin
      special_value = {product_sign, 31'd0};
    end else begin
      special_value = {addend_sign, operand_c[30:0]};
    end
  end

  // Product in carry-save form
  logic [74:0] product_sum;
  logic [74:0] product_carry;

  spb_fma_multiplier #(
    .WIDTH (75)
  ) u_multiplier (
    .multiplicand (a_significand),
    .multiplier   (b_significand),
    .sum          (product_sum),
    .carry        (product_carry)
  );

  // Addend alignment
  logic [75:0] addend_aligned;
  logic        addend_sticky;
  logic [75:0] addend_row;

  spb_fma_align u_align (
    .significand (c_significand),
    .shift       (align_shift[8:0]),
    .aligned     (addend_aligned),
    .sticky      (addend_sticky)
  );

  assign addend_row = addend_aligned ^ {76{subtract}};

  // STAGE 2: PRODUCT AND ALIGNED ADDEND
  logic [74:0] partial_sum;
  logic [74:0] partial_carry;
  logic [75:0] addend;
  logic        sticky_2;
  logic        subtract_2;
  logic        product_sign_2;
  logic        addend_sign_2;
  logic [8:0]  limit_2;
  logic        special_2;
  logic [31:0] special_value_2;

  always_ff @(posedge stage_clk[1]) begin
    partial_sum <= product_sum;
    partial_carry <= product_carry;
    addend <= addend_row;
    sticky_2 <= addend_sticky;
    subtract_2 <= subtract;
    product_sign_2 <= product_sign;
    addend_sign_2 <= addend_sign;
    limit_2 <= limit;
    special_2 <= special;
    special_value_2 <= special_value;
  end

  // Merge of product and addend
  logic [76:0] sum_row;
  logic [76:0] carry_row;
  logic [76:0] addend_window;
  logic [75:0] merge_majority;
  logic [76:0] merged_sum;
  logic [76:0] merged_carry;

  assign sum_row = {partial_sum, 2'b00};
  assign carry_row = {partial_carry, 2'b00};
  assign addend_window = {subtract_2, addend};
  assign merge_majority = (sum_row[75:0] & carry_row[75:0]) | (sum_row[75:0] & addend_window[75:0]) | (carry_row[75:0] & addend_window[75:0]);
  assign merged_sum = sum_row ^ carry_row ^ addend_window;
  assign merged_carry = {merge_majority, 1'b0};

  // Carry-propagate sum
  logic [76:0] total;
  logic [76:0] total_plus_one;

  spb_fma_adder #(
    .WIDTH (77)
  ) u_adder (
    .x            (merged_sum),
    .y            (merged_carry),
    .sum          (total),
    .sum_plus_one (total_plus_one)
  );

  // Magnitude and sign
  // With the addend inverted, total is product - addend - 1. A sticky addend
  // lies below the product, so its missing fraction is the borrow of that -1.
  // A sum stays below 2^76, so bit 76 alone marks a negative difference and
  // an all-ones total an exact cancellation.
  logic        negative;
  logic        cancel_next;
  logic [75:0] magnitude_next;
  logic        sign_next;

  assign negative = total[76];
  assign cancel_next = &(merged_sum ^ merged_carry);

  always_comb begin
    if (negative) begin
      magnitude_next = ~total[75:0];
    end else if (subtract_2 & ~sticky_2) begin
      magnitude_next = total_plus_one[75:0];
    end else begin
      magnitude_next = total[75:0];
    end
  end

  assign sign_next = negative ? addend_sign_2 : product_sign_2;

  // STAGE 3: MAGNITUDE
  logic [75:0] magnitude;
  logic        sticky_3;
  logic        sign_3;
  logic        cancel_3;
  logic [8:0]  limit_3;
  logic        limit_inside;
  logic        special_3;
  logic [31:0] special_value_3;

  always_ff @(posedge stage_clk[2]) begin
    magnitude <= magnitude_next;
    sticky_3 <= sticky_2;
    sign_3 <= sign_next;
    cancel_3 <= cancel_next;
    limit_3 <= limit_2;
    limit_inside <= limit_2 < 9'd76;
    special_3 <= special_2;
    special_value_3 <= special_value_2;
  end

  // Normalization shift, held at the subnormal boundary
  logic [75:0] limit_mask;
  logic [6:0]  normalize_shift;
  logic [75:0] normalized_next;

  assign limit_mask = limit_inside ? ({1'b1, 75'd0} >> limit_3[6:0]) : 76'd0;

  spb_fma_lzc #(
    .WIDTH (76)
  ) u_lzc (
    .data  (magnitude | limit_mask),
    .count (normalize_shift)
  );

  assign normalized_next = magnitude << normalize_shift;

  // Exponent field before rounding
  // limit + 1 - shift is the biased exponent of a normal result. A result
  // held at the subnormal boundary has a zero MSB and gets exponent 0.
  logic [8:0] biased_exponent;

  assign biased_exponent = limit_3 + 9'd1 - {2'b00, normalize_shift};

  // STAGE 4: NORMALIZED
  logic [75:0] normalized;
  logic [8:0]  exponent_4;
  logic        sticky_4;
  logic        sign_4;
  logic        cancel_4;
  logic        special_4;
  logic [31:0] special_value_4;

  always_ff @(posedge stage_clk[3]) begin
    normalized <= normalized_next;
    exponent_4 <= biased_exponent;
    sticky_4 <= sticky_3;
    sign_4 <= sign_3;
    cancel_4 <= cancel_3;
    special_4 <= special_3;
    special_value_4 <= special_value_3;
  end

  // Rounding to nearest even
  logic        round_bit;
  logic        sticky_bit;
  logic        round_up;
  logic        overflow;
  logic [30:0] unrounded;
  logic [30:0] rounded;
  logic [30:0] incremented;

  assign round_bit = normalized[51];
  assign sticky_bit = |normalized[50:0] | sticky_4;
  assign round_up = round_bit & (sticky_bit | normalized[52]);
  assign overflow = exponent_4 > 9'd254;

  // A carry out of the fraction moves into the exponent field, which also
  // turns the largest subnormal into the smallest normal and the largest
  // finite value into infinity.
  assign unrounded = {exponent_4[7:0] & {8{normalized[75]}}, normalized[74:52]};

  spb_fma_adder #(
    .WIDTH (31)
  ) u_increment (
    .x            (unrounded),
    .y            (31'd0),
    .sum          (),
    .sum_plus_one (incremented)
  );

  assign rounded = round_up ? incremented : unrounded;

  logic [31:0] result_next;

  always_comb begin
    if (special_4) begin
      result_next = special_value_4;
    end else if (cancel_4) begin
      result_next = 32'd0;
    end else if (overflow) begin
      result_next = {sign_4, 8'hff, 23'd0};
    end else begin
      result_next = {sign_4, rounded};
    end
  end

  // STAGE 5: RESULT
  always_ff @(posedge stage_clk[4]) begin
    result <= result_next;
  end

endmodule
