// Reset synchronizers for both domains and the divider stop condition.
module spb_reset (
  input  logic       core_clk,
  input  logic       axi_clk,
  input  logic       core_rst_n,
  input  logic       axi_rst_n,
  input  logic       axi_cleared,       // AXI4-Lite registers at their reset values
  output logic       core_rst_n_int,    // top core logic and partitions
  output logic       axi_rst_n_int,     // AXI4-Lite block
  output logic       divider_stop
);

  logic core_copy_axi_rst_n;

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

  // AXI RESET SEEN FROM THE CORE
  // This copy gets core edges while axi_clk is stopped, so the divider
  // restarts when axi_rst_n is released even if the core is still in reset.
  spb_sync u_core_copy_axi_sync (
    .clk (core_clk),
    .d   (axi_rst_n),
    .q   (core_copy_axi_rst_n)
  );

  // DIVIDER STOP
  // The stop waits for the AXI4-Lite registers to hold their reset values
  // rather than for a count of axi_clk edges. A register that counted those
  // edges could power up as if they had passed and stop the divider before
  // the block had been cleared.
  assign divider_stop = ~core_rst_n_int
                      & ~core_copy_axi_rst_n
                      & ~axi_rst_n_int
                      & axi_cleared;

endmodule
