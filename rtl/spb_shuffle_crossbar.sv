// Crossbar from the staging buffer being read to the output register.
module spb_shuffle_crossbar (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [2:0][1023:0] buffer_data,
  input  logic [15:0][2:0]   read_buffer, // one-hot, a copy for each slot
  input  logic [2:0][15:0]   slot_valid,  // bit 4*beat + partition
  input  logic [7:0][31:0]   select,      // one-hot source thread per lane
  input  logic               drive,
  output logic               out_valid,
  output logic [255:0]       out_data     // lane l in bits 32l+31:32l
);

  logic [2:0][15:0]          slot_pick;
  logic [3:0][2:0][255:0]    gather_data;    // [partition][buffer], beat k in bits 64k+63:64k
  logic [3:0][2:0][3:0]      gather_pick;    // [partition][buffer][beat]
  logic [3:0][7:0][7:0]      gather_select;  // [partition][lane][thread of the partition]
  logic [3:0][7:0][31:0]     partial;        // [partition][lane]
  logic [255:0]              lane_data;
  logic                      out_clock;

  // BUFFER PICK
  // Every slot of the buffer being driven is valid, so qualifying the pick
  // with the slot's valid bit changes nothing. It splits the buffer select,
  // which would otherwise drive 1024 mux inputs, into 48 slot enables, each
  // from the slot's own copy of the select register.
  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    for (genvar buffer = 0; buffer < 3; buffer++) begin : g_pick
      assign slot_pick[buffer][slot] = slot_valid[buffer][slot] & read_buffer[slot][buffer];
    end
  end

  // LANE SELECT
  // Each output bit is an AND-OR over 32 sources with a registered one-hot
  // select, so the cycle holds no decode. The OR is taken in two steps: each
  // partition's eight threads (slots p, p+4, p+8 and p+12, which it writes)
  // are reduced for every lane in a gather of their own, and the four partial
  // lanes meet at the output register. A gather is a module, so synthesis
  // keeps the split and the gather can sit by its partition's staging.
  for (genvar part = 0; part < 4; part++) begin : g_part
    for (genvar beat = 0; beat < 4; beat++) begin : g_beat
      for (genvar buffer = 0; buffer < 3; buffer++) begin : g_buffer
        assign gather_data[part][buffer][64*beat +: 64] = buffer_data[buffer][64*(4*beat + part) +: 64];
        assign gather_pick[part][buffer][beat] = slot_pick[buffer][4*beat + part];
      end
      for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        assign gather_select[part][lane][2*beat +: 2] = select[lane][2*(4*beat + part) +: 2];
      end
    end

    spb_shuffle_gather u_gather (
      .buffer_data (gather_data[part]),
      .slot_pick   (gather_pick[part]),
      .select      (gather_select[part]),
      .partial     (partial[part])
    );
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign lane_data[32*lane +: 32] = partial[0][lane] | partial[1][lane] | partial[2][lane] | partial[3][lane];
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    out_valid <= rst_n & drive;
  end

  spb_icg u_out_gate (
    .clk       (clk),
    .enable    (drive),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= lane_data;
  end

endmodule

// One partition's eight threads of the buffer being read, reduced for every
// lane of the crossbar.
module spb_shuffle_gather (
  input  logic [2:0][255:0] buffer_data, // beat k's slot in bits 64k+63:64k
  input  logic [2:0][3:0]   slot_pick,   // [buffer][beat]
  input  logic [7:0][7:0]   select,      // [lane][thread]: beat k holds threads 2k and 2k+1
  output logic [7:0][31:0]  partial      // [lane]
);

  logic [7:0][31:0] source;

  for (genvar beat = 0; beat < 4; beat++) begin : g_beat
    assign source[2*beat +: 2] = (buffer_data[0][64*beat +: 64] & {64{slot_pick[0][beat]}})
                               | (buffer_data[1][64*beat +: 64] & {64{slot_pick[1][beat]}})
                               | (buffer_data[2][64*beat +: 64] & {64{slot_pick[2][beat]}});
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    always_comb begin
      partial[lane] = '0;
      for (int thread = 0; thread < 8; thread++) begin
        partial[lane] = partial[lane] | (source[thread] & {32{select[lane][thread]}});
      end
    end
  end

endmodule
