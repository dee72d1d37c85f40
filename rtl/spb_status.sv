// Fault status and event counters, kept on core_clk for the AXI4-Lite block.
module spb_status (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         count_enable,
  input  logic         phase,           // high in the core cycle ending in an axi_clk edge
  input  logic [8:0]   fault_clear,     // axi_clk strobes, two core cycles long
  input  logic [9:0]   counter_clear,
  input  logic [8:0]   fault_set,
  input  logic [9:0]   events,
  output logic [8:0]   fault,
  output logic [319:0] counters         // counter i in bits 32i+31:32i
);

  logic       clear_now;
  logic [9:0] counter_clock;

  // A clear strobe covers two core cycles. Only the first, in which the
  // divider phase is low, acts on it.
  assign clear_now = ~phase;

  // FAULT
  // A set in the cycle of a clear wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault <= 9'd0;
    end else begin
      fault <= (fault & ~(fault_clear & {9{clear_now}})) | fault_set;
    end
  end

  // COUNTERS
  // A clear with a count in the same cycle leaves the counter at 1.
  for (genvar index = 0; index < 10; index++) begin : g_counter
    logic        clear;
    logic        count;
    logic [31:0] value;

    assign clear = counter_clear[index] & clear_now;
    assign count = count_enable & events[index];

    spb_icg u_gate (
      .clk       (clk),
      .enable    (~rst_n | clear | count),
      .scan_en   (scan_en),
      .gated_clk (counter_clock[index])
    );

    always_ff @(posedge counter_clock[index]) begin
      if (!rst_n) begin
        value <= 32'd0;
      end else if (clear) begin
        value <= {31'd0, count};
      end else begin
        value <= value + 32'd1;
      end
    end

    assign counters[32*index +: 32] = value;
  end

endmodule
