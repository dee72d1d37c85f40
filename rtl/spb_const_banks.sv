// Constant store: two banks, the fill port and its one-entry buffer.
module spb_const_banks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fill_enable,

  // FILL PORT
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [8:0]  fill_addr,
  input  logic [63:0] fill_data,
  output logic        fill_event,       // a fill was accepted at the last edge

  // CONSTANT READ
  input  logic        read_valid,
  input  logic [9:0]  read_index,
  output logic [31:0] const_value       // in the cycle after the read edge
);

  logic        ready_q;
  logic        accept;
  logic        buffer_valid;
  logic        buffer_valid_next;
  logic        buffer_fresh;            // loaded at the last edge
  logic        buffer_bank;
  logic [7:0]  buffer_row;
  logic [63:0] buffer_data;
  logic        buffer_clock;
  logic        read_bank;
  logic [7:0]  read_row;
  logic [1:0]  read_here;
  logic [1:0]  write_here;
  logic        write_done;
  logic        forward;
  logic        forward_q;
  logic        read_bank_q;
  logic        read_half_q;
  logic [1:0][63:0] bank_rdata;
  logic [63:0] row_data;

  // FILL HANDSHAKE
  assign fill_ready = ready_q & rst_n;
  assign accept     = fill_valid & fill_ready;
  assign fill_event = buffer_fresh;

  // BANK ACCESS
  // A constant read takes its bank and the waiting fill tries again at the
  // next edge.
  assign read_bank = read_index[9];
  assign read_row  = read_index[8:1];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      read_here[bank]  = read_valid & (read_bank == bank[0]);
      write_here[bank] = buffer_valid & (buffer_bank == bank[0]) & ~read_here[bank];
    end
  end

  assign write_done = |write_here;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    spb_sram_256x64 u_sram (
      .clk    (clk),
      .enable (read_here[bank] | write_here[bank]),
      .write  (write_here[bank]),
      .addr   (read_here[bank] ? read_row : buffer_row),
      .wdata  (buffer_data),
      .rdata  (bank_rdata[bank])
    );
  end

  // FILL BUFFER
  assign buffer_valid_next = rst_n & (accept | (buffer_valid & ~write_done));

  always_ff @(posedge clk) begin
    buffer_valid <= buffer_valid_next;
    buffer_fresh <= rst_n & accept;
    ready_q      <= fill_enable & ~buffer_valid_next;
  end

  spb_icg u_buffer_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    buffer_bank <= fill_addr[8];
    buffer_row  <= fill_addr[7:0];
    buffer_data <= fill_data;
  end

  // FORWARDING
  // A fill that waits in the buffer was accepted before the reading op and
  // must be seen by it. A fill loaded at the op's own acceptance edge is
  // still fresh here and must not.
  assign forward = buffer_valid
                 & ~buffer_fresh
                 & (buffer_bank == read_bank)
                 & (buffer_row == read_row);

  always_ff @(posedge clk) begin
    forward_q   <= forward;
    read_bank_q <= read_bank;
    read_half_q <= read_index[0];
  end

  // CONSTANT SELECT
  // The buffer is still full in the cycle after a forward, because the read
  // kept the fill out of its bank and fill_ready was low.
  assign row_data    = forward_q ? buffer_data : bank_rdata[read_bank_q];
  assign const_value = read_half_q ? row_data[63:32] : row_data[31:0];

endmodule
