// Shuffle unit: staging buffers, mode queue, lane selects and crossbar.
module spb_shuffle (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // MODES FROM THE FAN-OUT
  input  logic         mode_push,
  input  logic [12:0]  mode_entry,
  output logic         mode_full,

  // PARTITIONS
  input  logic [3:0]   shf_out_valid,
  input  logic [255:0] shf_out_data,   // partition p in bits 64p+63:64p
  output logic         shf_credit,
  output logic         shf_in_valid,
  output logic [255:0] shf_in_data
);

  logic [2:0][1023:0] buffer_data;
  logic [2:0]         full;
  logic [2:0][15:0]   slot_valid;
  logic [2:0]         read_buffer;     // one-hot, next buffer to drive
  logic [15:0][2:0]   slot_read_buffer; // copies of read_buffer, one a slot
  logic [1:0]         out_beat;        // next beat to drive
  logic [1:0]         beat_next;
  logic               drive;
  logic               last;
  logic [12:0]        table_entry;
  logic [12:0]        following_entry;
  logic [7:0][31:0]   select;
  logic               credit_q;

  // SEQUENCE
  // A buffer is driven from the cycle after it fills, one beat per cycle,
  // and is handed back to the partitions as its fourth beat leaves.
  assign drive     = (out_beat != 2'd0) | |(full & read_buffer);
  assign last      = (out_beat == 2'd3);
  assign beat_next = out_beat + {1'b0, drive};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_beat    <= 2'd0;
      read_buffer <= 3'b001;
      credit_q    <= 1'b0;
    end else begin
      out_beat <= beat_next;
      if (last) begin
        read_buffer <= {read_buffer[1:0], read_buffer[2]};
      end
      credit_q <= last;
    end
  end

  assign shf_credit = credit_q;

  // READ BUFFER COPIES
  // Each crossbar slot picks its buffer with a copy of its own, equal to
  // read_buffer at every edge. Yosys merges registers with equal inputs, so
  // each copy turns its own value, and keep on the register holds them apart
  // should a pass prove them equal.
  for (genvar slot = 0; slot < 16; slot++) begin : g_read_copy
    logic [2:0] copy;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy <= 3'b001;
      end else if (last) begin
        copy <= {copy[1:0], copy[2]};
      end
    end

    assign slot_read_buffer[slot] = copy;
  end

  // STAGING
  spb_shuffle_staging u_staging (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .beat_valid     (shf_out_valid),
    .beat_data      (shf_out_data),
    .release_buffer (read_buffer & {3{last}}),
    .full           (full),
    .slot_valid     (slot_valid),
    .buffer_data    (buffer_data)
  );

  // MODE QUEUE
  spb_shuffle_modes u_modes (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push            (mode_push),
    .push_entry      (mode_entry),
    .pop             (last),
    .pop_next        (beat_next == 2'd3),
    .full            (mode_full),
    .table_entry     (table_entry),
    .following_entry (following_entry)
  );

  // LANE SELECTS
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    spb_shuffle_select #(
      .LANE (lane)
    ) u_select (
      .clk             (clk),
      .table_entry     (table_entry),
      .following_entry (following_entry),
      .beat_next       (beat_next),
      .last            (last),
      .select          (select[lane])
    );
  end

  // CROSSBAR
  spb_shuffle_crossbar u_crossbar (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .buffer_data (buffer_data),
    .read_buffer (slot_read_buffer),
    .slot_valid  (slot_valid),
    .select      (select),
    .drive       (drive),
    .out_valid   (shf_in_valid),
    .out_data    (shf_in_data)
  );

endmodule
