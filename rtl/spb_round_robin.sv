// Round-robin pick of the first request at or after a one-hot priority position.
module spb_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] first,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] from_first;
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] upper_pick;
  logic [WIDTH-1:0] lower_pick;

  assign from_first = ~(first - WIDTH'(1));
  assign upper = request & from_first;
  assign upper_pick = upper & (~upper + WIDTH'(1));
  assign lower_pick = request & (~request + WIDTH'(1));
  assign grant = (|upper) ? upper_pick : lower_pick;

endmodule
