// Three staging buffers of 32 threads, written beat by beat by the partitions.
module spb_shuffle_staging (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [3:0]         beat_valid,     // shf_out_valid of each partition
  input  logic [255:0]       beat_data,      // partition p in bits 64p+63:64p
  input  logic [2:0]         release_buffer, // driven out at this edge
  output logic [2:0]         full,
  output logic [2:0][15:0]   slot_valid,     // bit 4*beat + partition
  output logic [2:0][1023:0] buffer_data     // thread s in bits 32s+31:32s
);

  logic [3:0][1:0]  write_buffer;
  logic [3:0][1:0]  write_beat;
  logic [2:0][15:0] slot_write;
  logic [2:0][15:0] slot_valid_next;
  logic [2:0][15:0] slot_clock;

  // WRITE POINTERS
  // Each partition walks the buffers in turn at its own pace. Its staging
  // credits keep it out of a buffer that has not been driven out.
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      if (!rst_n) begin
        write_buffer[part] <= 2'd0;
        write_beat[part]   <= 2'd0;
      end else if (beat_valid[part]) begin
        write_beat[part] <= write_beat[part] + 2'd1;
        if (write_beat[part] == 2'd3) begin
          write_buffer[part] <= (write_buffer[part] == 2'd2) ? 2'd0 : write_buffer[part] + 2'd1;
        end
      end
    end
  end

  // VALID BITS
  // The full flags are registered beside the valid bits, so the crossbar
  // start decision does not wait on a 16-input AND.
  always_comb begin
    for (int index = 0; index < 3; index++) begin
      slot_valid_next[index] = (slot_valid[index] & ~{16{release_buffer[index]}}) | slot_write[index];
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      if (!rst_n) begin
        slot_valid[index] <= 16'd0;
        full[index]       <= 1'b0;
      end else begin
        slot_valid[index] <= slot_valid_next[index];
        full[index]       <= &slot_valid_next[index];
      end
    end
  end

  // DATA
  for (genvar buffer = 0; buffer < 3; buffer++) begin : g_buffer
    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
      assign slot_write[buffer][slot] = beat_valid[slot%4]
                                      & (write_buffer[slot%4] == 2'(buffer))
                                      & (write_beat[slot%4] == 2'(slot/4));

      spb_icg u_gate (
        .clk       (clk),
        .enable    (slot_write[buffer][slot]),
        .scan_en   (scan_en),
        .gated_clk (slot_clock[buffer][slot])
      );

      logic [63:0] data;

      always_ff @(posedge slot_clock[buffer][slot]) begin
        data <= beat_data[64*(slot%4) +: 64];
      end

      assign buffer_data[buffer][64*slot +: 64] = data;
    end
  end

endmodule
