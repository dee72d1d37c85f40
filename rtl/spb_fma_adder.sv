// Kogge-Stone adder giving both x + y and x + y + 1.
module spb_fma_adder #(
  parameter int WIDTH = 77
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus_one
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];

  assign half_sum = x ^ y;
  assign group_generate[0] = x & y;
  assign group_propagate[0] = half_sum;

  // PREFIX TREE
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int SPAN = 1 << level;

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : gen_bit
      if (bit_index >= SPAN) begin : gen_merge
        assign group_generate[level + 1][bit_index] = group_generate[level][bit_index] | (group_propagate[level][bit_index] & group_generate[level][bit_index - SPAN]);
        assign group_propagate[level + 1][bit_index] = group_propagate[level][bit_index] & group_propagate[level][bit_index - SPAN];
      end else begin : gen_copy
        assign group_generate[level + 1][bit_index] = group_generate[level][bit_index];
        assign group_propagate[level + 1][bit_index] = group_propagate[level][bit_index];
      end
    end
  end

  // SUMS FOR CARRY-IN 0 AND 1
  logic [WIDTH-1:0] carry_zero;
  logic [WIDTH-1:0] carry_one;

  assign carry_zero = {group_generate[LEVELS][WIDTH-2:0], 1'b0};
  assign carry_one = {group_generate[LEVELS][WIDTH-2:0] | group_propagate[LEVELS][WIDTH-2:0], 1'b1};

  assign sum = half_sum ^ carry_zero;
  assign sum_plus_one = half_sum ^ carry_one;

endmodule
