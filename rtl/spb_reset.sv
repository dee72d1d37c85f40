// Reset synchronizers for both domains and the divider stop condition.
module spb_reset (
  input  logic       core_clk,
  input  logic       axi_clk,
  input  logic       core_rst_n,
  input  logic       axi_rst_n,
  output logic       core_rst_n_int,    // top core logic and partitions
  output logic       axi_rst_n_int,     // AXI4-Lite block
  output logic       divider_stop
);

  logic core_copy_axi_rst_n;
  logic axi_rst_n_late;

  // CORE DOMAIN
  spb_sync u_core_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_int)
  );

  // AXI DOMAIN
  spb_sync u_axi_sync (
    .clk (axi_clk),
    .d   (axi_rst_n),
    .q   (axi_rst_n_int)
  );

  // Set at the edge where the AXI4-Lite registers first sample their reset,
  // so the clock is never stopped before that block has been cleared.
  always_ff @(posedge axi_clk) begin
    axi_rst_n_late <= axi_rst_n_int;
  end

  // AXI RESET SEEN FROM THE CORE
  // This copy gets core edges while axi_clk is stopped, so the divider
  // restarts when axi_rst_n is released even if the core is still in reset.
  spb_sync u_core_copy_axi_sync (
    .clk (core_clk),
    .d   (axi_rst_n),
    .q   (core_copy_axi_rst_n)
  );

  // DIVIDER STOP
  assign divider_stop = ~core_rst_n_int
                      & ~core_copy_axi_rst_n
                      & ~axi_rst_n_int
                      & ~axi_rst_n_late;

endmodule
