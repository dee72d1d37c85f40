// Source threads of one crossbar lane, precomputed from the queued shuffle modes.
module spb_shuffle_select #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic [12:0] table_entry,      // head as seen after this edge
  input  logic [12:0] following_entry,  // entry behind the head
  input  logic [1:0]  beat_next,        // beat driven at the next edge
  input  logic        last,             // this edge drives beat 3 of the head
  output logic [31:0] select            // one-hot source thread
);

  // SOURCE OF ONE THREAD
  // Out-of-range indexed sources keep the thread's own value. The coarse
  // quad pattern is the fine one with the other coordinate forced to the
  // quad's first pixel.
  function automatic logic [4:0] source_of(input logic [12:0] entry, input logic [4:0] thread);
    logic [2:0] mode;
    logic [4:0] operand_b;
    logic [4:0] clamp_c;
    logic [5:0] candidate;              // bit 5 set when out of range
    logic       in_range;
    mode      = entry[12:10];
    operand_b = entry[9:5];
    clamp_c   = entry[4:0];
    case (mode)
      spb_pkg::SHFL_IDX:  candidate = {1'b0, operand_b};
      spb_pkg::SHFL_UP:   candidate = {1'b0, thread} - {1'b0, operand_b};
      spb_pkg::SHFL_DOWN: candidate = {1'b0, thread} + {1'b0, operand_b};
      default:            candidate = {1'b0, thread ^ operand_b};
    endcase
    if (mode == spb_pkg::SHFL_UP) begin
      in_range = ~candidate[5] & (candidate[4:0] >= clamp_c);
    end else begin
      in_range = ~candidate[5] & (candidate[4:0] <= clamp_c);
    end
    case (mode)
      spb_pkg::SHFL_IDX, spb_pkg::SHFL_UP, spb_pkg::SHFL_DOWN, spb_pkg::SHFL_XOR: begin
        source_of = in_range ? candidate[4:0] : thread;
      end
      spb_pkg::SHFL_QUAD_COARSE: begin
        source_of = {thread[4:2], operand_b[0] & operand_b[1], ~operand_b[0] & operand_b[1]};
      end
      spb_pkg::SHFL_QUAD_FINE: begin
        source_of = {thread[4:2], operand_b[0] ? operand_b[1] : thread[1], operand_b[0] ? thread[0] : operand_b[1]};
      end
      default: begin
        source_of = thread;
      end
    endcase
  endfunction

  logic [3:0][4:0] head_source;         // beats 0 to 3 of the head
  logic [4:0]      following_source;    // beat 0 of the entry behind it
  logic [4:0]      next_source;

  // SOURCE TABLE
  // The beat 0 source of the entry behind the head is used only at an edge
  // that drives the head's last beat, and the one before it is at least
  // four cycles earlier.
  always_ff @(posedge clk) begin
    for (int beat = 0; beat < 4; beat++) begin
      head_source[beat] <= source_of(table_entry, {beat[1:0], LANE[2:0]});
    end
    following_source <= source_of(following_entry, {2'd0, LANE[2:0]});
  end

  // NEXT BEAT
  assign next_source = last ? following_source : head_source[beat_next];

  always_ff @(posedge clk) begin
    for (int thread = 0; thread < 32; thread++) begin
      select[thread] <= (next_source == thread[4:0]);
    end
  end

endmodule
