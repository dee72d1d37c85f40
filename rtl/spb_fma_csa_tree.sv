// Carry-save reduction of equal-width rows to a sum and a carry row.
module spb_fma_csa_tree #(
  parameter int WIDTH = 75,
  parameter int ROWS  = 13
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count / 3 * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int offset_at(input int level);
    int offset;
    offset = 0;
    for (int step = 0; step < level; step++) begin
      offset += rows_at(step);
    end
    return offset;
  endfunction

  function automatic int depth();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = depth();
  localparam int NODES = offset_at(LEVELS) + 2;

  // Rows of all levels, level by level
  logic [WIDTH-1:0] node [NODES];

  for (genvar row = 0; row < ROWS; row++) begin : gen_input
    assign node[row] = rows[row];
  end

  // FULL-ADDER LEVELS
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int COUNT = rows_at(level);
    localparam int GROUPS = COUNT / 3;
    localparam int BASE = offset_at(level);
    localparam int NEXT = offset_at(level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-1:0] majority;

      assign x = node[BASE + 3 * group];
      assign y = node[BASE + 3 * group + 1];
      assign z = node[BASE + 3 * group + 2];
      assign majority = (x & y) | (x & z) | (y & z);

      assign node[NEXT + 2 * group] = x ^ y ^ z;
      assign node[NEXT + 2 * group + 1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : gen_pass
      assign node[NEXT + 2 * GROUPS + rest] = node[BASE + 3 * GROUPS + rest];
    end
  end

  assign sum = node[offset_at(LEVELS)];
  assign carry = node[offset_at(LEVELS) + 1];

endmodule
