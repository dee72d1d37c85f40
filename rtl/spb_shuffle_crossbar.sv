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

  logic [2:0][15:0] slot_pick;
  logic [1023:0]    picked;
  logic [255:0]     lane_data;
  logic             out_clock;

  // BUFFER PICK
  // Every slot of the buffer being driven is valid, so qualifying the pick
  // with the slot's valid bit changes nothing. It splits the buffer select,
  // which would otherwise drive 1024 mux inputs, into 48 slot enables, each
  // from the slot's own copy of the select register.
  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    for (genvar buffer = 0; buffer < 3; buffer++) begin : g_pick
      assign slot_pick[buffer][slot] = slot_valid[buffer][slot] & read_buffer[slot][buffer];
    end
    assign picked[64*slot +: 64] = (buffer_data[0][64*slot +: 64] & {64{slot_pick[0][slot]}})
                                 | (buffer_data[1][64*slot +: 64] & {64{slot_pick[1][slot]}})
                                 | (buffer_data[2][64*slot +: 64] & {64{slot_pick[2][slot]}});
  end

  // LANE SELECT
  // Each output bit is an AND-OR over 32 sources with a registered one-hot
  // select, so the cycle holds no decode.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    always_comb begin
      lane_data[32*lane +: 32] = '0;
      for (int source = 0; source < 32; source++) begin
        lane_data[32*lane +: 32] = lane_data[32*lane +: 32]
                                 | (picked[32*source +: 32] & {32{select[lane][source]}});
      end
    end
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
