// In-order queue of shuffle modes, filled at issue and read by the crossbar.
module spb_shuffle_modes (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [12:0] push_entry,       // {shfl_mode, shfl_b, shfl_c}
  input  logic        pop,
  input  logic        pop_next,         // the next edge pops
  output logic        full,
  output logic [12:0] table_entry,      // head as seen after the next edge
  output logic [12:0] following_entry   // entry behind the head
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][12:0] entry;
  logic [DEPTH-1:0] entry_clock;
  logic [3:0]  write_ptr;               // top bit marks the lap
  logic [3:0]  read_ptr;
  logic [2:0]  head_index;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 4'd0;
      read_ptr  <= 4'd0;
    end else begin
      write_ptr <= write_ptr + {3'd0, push};
      read_ptr  <= read_ptr + {3'd0, pop};
    end
  end

  assign full = (write_ptr[2:0] == read_ptr[2:0]) & (write_ptr[3] != read_ptr[3]);

  // ENTRIES
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    spb_icg u_gate (
      .clk       (clk),
      .enable    (push & (write_ptr[2:0] == 3'(slot))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[slot])
    );

    logic [12:0] value;

    always_ff @(posedge entry_clock[slot]) begin
      value <= push_entry;
    end

    assign entry[slot] = value;
  end

  // HEAD
  // The lane tables load from table_entry at the next edge, so it already
  // looks past the head when that edge pops. Both registers reload every
  // cycle, so an entry pushed after its slot was read is picked up a cycle
  // later, long before its shuffle's data arrives.
  assign head_index = read_ptr[2:0] + {2'd0, pop};

  always_ff @(posedge clk) begin
    table_entry     <= entry[head_index + {2'd0, pop_next}];
    following_entry <= entry[head_index + 3'd1];
  end

endmodule
