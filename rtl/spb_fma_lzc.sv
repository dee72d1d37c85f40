// Leading-zero count by a binary tree; an all-zero input gives WIDTH.
module spb_fma_lzc #(
  parameter int WIDTH = 76
) (
  input  logic [WIDTH-1:0]           data,
  output logic [$clog2(WIDTH+1)-1:0] count
);

  localparam int LEVELS = $clog2(WIDTH + 1);
  localparam int SPAN = 1 << LEVELS;

  function automatic int base_of(input int level);
    int base;
    base = 0;
    for (int step = 0; step < level; step++) begin
      base += SPAN >> step;
    end
    return base;
  endfunction

  // Nodes of all levels, level by level
  logic [SPAN-1:0] padded;
  logic found [2*SPAN-1];
  logic [LEVELS-1:0] partial [2*SPAN-1];

  // A one just below the data stops the count at WIDTH.
  assign padded = {data, 1'b1, {(SPAN - WIDTH - 1){1'b0}}};

  for (genvar leaf = 0; leaf < SPAN; leaf++) begin : gen_leaf
    assign found[leaf] = padded[leaf];
    assign partial[leaf] = '0;
  end

  // MERGE LEVELS
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int BASE = base_of(level);
    localparam int NEXT = base_of(level + 1);

    for (genvar index = 0; index < (SPAN >> (level + 1)); index++) begin : gen_node
      logic upper_found;

      assign upper_found = found[BASE + 2 * index + 1];
      assign found[NEXT + index] = upper_found | found[BASE + 2 * index];
      assign partial[NEXT + index] = upper_found ? partial[BASE + 2 * index + 1] : partial[BASE + 2 * index] | LEVELS'(1 << level);
    end
  end

  assign count = partial[2*SPAN-2];

endmodule
