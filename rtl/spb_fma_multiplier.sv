// Radix-4 Booth multiplier for two 24-bit significands, left in carry-save form.
module spb_fma_multiplier #(
  parameter int WIDTH = 75
) (
  input  logic [23:0]      multiplicand,
  input  logic [23:0]      multiplier,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int DIGITS = 13;

  // BOOTH RECODING
  logic [26:0] window;
  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [DIGITS-1:0] negative;

  assign window = {2'b00, multiplier, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_recode
    logic high;
    logic middle;
    logic low;

    assign high = window[2 * digit + 2];
    assign middle = window[2 * digit + 1];
    assign low = window[2 * digit];

    assign one[digit] = middle ^ low;
    assign two[digit] = (high & ~middle & ~low) | (~high & middle & low);
    assign negative[digit] = high;
  end

  // PARTIAL PRODUCTS
  logic [25:0] extended;
  logic [DIGITS-1:0][24:0] partial;

  assign extended = {1'b0, multiplicand, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_partial
    for (genvar column = 0; column < 25; column++) begin : gen_bit
      assign partial[digit][column] = ((one[digit] & extended[column + 1]) | (two[digit] & extended[column])) ^ negative[digit];
    end
  end

  // ROWS WITH SIGN EXTENSION CONSTANTS
  // Each negative row is completed by its negate bit in the next row. The
  // sign extension is folded into the constant bits (s, s, ~s) of the first
  // row, (~s, 1) of the others and the run of ones from column 49 up, so the
  // rows sum to the product modulo 2^WIDTH and a later subtraction keeps its
  // sign. The last digit is 0 or 1.
  logic [DIGITS-1:0][WIDTH-1:0] rows;

  assign rows[0] = {{(WIDTH - 49){1'b1}}, 21'd0, ~negative[0], negative[0], negative[0], partial[0]};

  for (genvar digit = 1; digit < DIGITS - 1; digit++) begin : gen_row
    assign rows[digit] = WIDTH'({1'b1, ~negative[digit], partial[digit], 1'b0, negative[digit - 1]}) << (2 * digit - 2);
  end

  assign rows[DIGITS-1] = WIDTH'({partial[DIGITS-1][23:0], 1'b0, negative[DIGITS-2]}) << (2 * DIGITS - 4);

  // REDUCTION
  spb_fma_csa_tree #(
    .WIDTH (WIDTH),
    .ROWS  (DIGITS)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
