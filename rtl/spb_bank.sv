// One register bank: the SRAM, its access multiplexer and the bank read-data register.
module spb_bank
  import spb_part_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [REQUESTERS-1:0]         grant,
  input  logic [COLLECTORS-1:0][7:0]    read_row,
  input  write_request_t [WRITERS-1:0]  write_request,   // FMA, shuffle and load queue heads
  output logic [63:0]                   read_data
);

  // ACCESS
  logic        enable;
  logic        write;
  logic [7:0]  row;
  logic [63:0] write_data;
  logic [63:0] sram_data;

  // The macro is kept idle in reset, when the arbiter state may still be
  // unknown after power-up.
  assign enable = |grant && rst_n;
  assign write = |grant[REQUESTERS-1:COLLECTORS];

  always_comb begin
    row = '0;
    write_data = '0;
    for (int c = 0; c < COLLECTORS; c++) begin
      row = row | ({8{grant[c]}} & read_row[c]);
    end
    for (int w = 0; w < WRITERS; w++) begin
      row = row | ({8{grant[COLLECTORS+w]}} & write_request[w].row);
      write_data = write_data | ({64{grant[COLLECTORS+w]}} & write_request[w].data);
    end
  end

  spb_sram_256x64 u_sram (
    .clk    (clk),
    .enable (enable),
    .write  (write),
    .addr   (row),
    .wdata  (write_data),
    .rdata  (sram_data)
  );

  // BANK READ-DATA REGISTER
  // The macro output is undefined after a cycle without a read, so it is
  // captured only in the cycle after a read.
  logic read_taken;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= enable && !write;
    end
  end

  spb_icg u_data_icg (
    .clk       (clk),
    .enable    (read_taken),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= sram_data;
  end

endmodule
