// Divide-by-two clock gate that makes axi_clk from core_clk.
module spb_clkdiv (
  input  logic core_clk,
  input  logic scan_en,
  input  logic divider_stop,
  output logic axi_clk,
  output logic phase      // high in the core cycle that ends in an axi_clk edge
);

  always_ff @(posedge core_clk) begin
    phase <= ~divider_stop & ~phase;
  end

  spb_icg u_gate (
    .clk       (core_clk),
    .enable    (phase),
    .scan_en   (scan_en),
    .gated_clk (axi_clk)
  );

endmodule
