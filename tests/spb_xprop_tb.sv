// Four-state start of spb: no control output is unknown once both resets have acted.
`timescale 1ns/1ps

module spb_xprop_tb;

  localparam real PERIOD = 1.111;
  localparam int  RESET_CYCLES = 8;     // minimum length of both resets
  localparam int  IDLE_CYCLES = 256;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic [19:0] scan_out;
  logic        clkdiv_phase;
  logic        op_ready;
  logic [3:0]  rel_valid;
  logic        fill_ready;
  logic [3:0]  ls_out_valid;
  logic [3:0]  ls_in_credit;
  logic [3:0]  ls_up;
  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic        axi_arready;
  logic        axi_rvalid;

  always #(PERIOD / 2) core_clk = ~core_clk;

  // DESIGN
  // Every input but the clock and resets is held idle. The load-store
  // neighbors report their links up, so the link-up credit grants run.
  spb dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out),
    .clkdiv_phase   (clkdiv_phase),
    .op_valid       (1'b0),
    .op_data        (64'd0),
    .op_ready       (op_ready),
    .op_rel0_valid  (rel_valid[0]),
    .op_rel0_tag    (),
    .op_rel1_valid  (rel_valid[1]),
    .op_rel1_tag    (),
    .op_rel2_valid  (rel_valid[2]),
    .op_rel2_tag    (),
    .op_rel3_valid  (rel_valid[3]),
    .op_rel3_tag    (),
    .fill_valid     (1'b0),
    .fill_ready     (fill_ready),
    .fill_addr      (9'd0),
    .fill_data      (64'd0),
    .ls0_out_valid  (ls_out_valid[0]),
    .ls0_out_tag    (),
    .ls0_out_data   (),
    .ls0_out_credit (1'b0),
    .ls0_in_valid   (1'b0),
    .ls0_in_tag     (10'd0),
    .ls0_in_data    (64'd0),
    .ls0_in_credit  (ls_in_credit[0]),
    .ls0_up         (ls_up[0]),
    .ls0_peer_up    (1'b1),
    .ls1_out_valid  (ls_out_valid[1]),
    .ls1_out_tag    (),
    .ls1_out_data   (),
    .ls1_out_credit (1'b0),
    .ls1_in_valid   (1'b0),
    .ls1_in_tag     (10'd0),
    .ls1_in_data    (64'd0),
    .ls1_in_credit  (ls_in_credit[1]),
    .ls1_up         (ls_up[1]),
    .ls1_peer_up    (1'b1),
    .ls2_out_valid  (ls_out_valid[2]),
    .ls2_out_tag    (),
    .ls2_out_data   (),
    .ls2_out_credit (1'b0),
    .ls2_in_valid   (1'b0),
    .ls2_in_tag     (10'd0),
    .ls2_in_data    (64'd0),
    .ls2_in_credit  (ls_in_credit[2]),
    .ls2_up         (ls_up[2]),
    .ls2_peer_up    (1'b1),
    .ls3_out_valid  (ls_out_valid[3]),
    .ls3_out_tag    (),
    .ls3_out_data   (),
    .ls3_out_credit (1'b0),
    .ls3_in_valid   (1'b0),
    .ls3_in_tag     (10'd0),
    .ls3_in_data    (64'd0),
    .ls3_in_credit  (ls_in_credit[3]),
    .ls3_up         (ls_up[3]),
    .ls3_peer_up    (1'b1),
    .axi_awvalid    (1'b0),
    .axi_awready    (axi_awready),
    .axi_awaddr     (12'd0),
    .axi_wvalid     (1'b0),
    .axi_wready     (axi_wready),
    .axi_wdata      (32'd0),
    .axi_wstrb      (4'd0),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (1'b0),
    .axi_bresp      (),
    .axi_arvalid    (1'b0),
    .axi_arready    (axi_arready),
    .axi_araddr     (12'd0),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (1'b0),
    .axi_rdata      (),
    .axi_rresp      ()
  );

  // CHECK
  int checked_outputs = 0;
  int unknown_samples = 0;
  int unknown_outputs = 0;
  string reported[$];

  function automatic bit was_reported(input string name);
    foreach (reported[index]) begin
      if (reported[index] == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check(input string name, input logic [19:0] value, input int cycle);
    if (cycle == 0) begin
      checked_outputs++;
    end
    if ($isunknown(value)) begin
      unknown_samples++;
      if (!was_reported(name)) begin
        reported.push_back(name);
        unknown_outputs++;
        $display("XPROP FAIL: %s unknown in cycle %0d after the reset pins rose", name, cycle);
      end
    end
  endtask

  task automatic check_outputs(input int cycle);
    check("op_ready", op_ready, cycle);
    check("fill_ready", fill_ready, cycle);
    check("clkdiv_phase", clkdiv_phase, cycle);
    check("scan_out", scan_out, cycle);
    check("axi_awready", axi_awready, cycle);
    check("axi_wready", axi_wready, cycle);
    check("axi_bvalid", axi_bvalid, cycle);
    check("axi_arready", axi_arready, cycle);
    check("axi_rvalid", axi_rvalid, cycle);
    for (int part = 0; part < 4; part++) begin
      check($sformatf("op_rel%0d_valid", part), rel_valid[part], cycle);
      check($sformatf("ls%0d_out_valid", part), ls_out_valid[part], cycle);
      check($sformatf("ls%0d_in_credit", part), ls_in_credit[part], cycle);
      check($sformatf("ls%0d_up", part), ls_up[part], cycle);
    end
  endtask

  // SEQUENCE
  // Every flop and SRAM row starts at X. The pins are sampled low at exactly
  // RESET_CYCLES edges. Outputs are sampled at falling edges, from the cycle
  // in which the pins rise, while the internal resets are still asserted.
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
    axi_rst_n <= 1'b1;

    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge core_clk);
      check_outputs(cycle);
    end

    if (unknown_outputs == 0) begin
      $display("%0d control outputs known in %0d cycles", checked_outputs, IDLE_CYCLES);
      $display("XPROP PASS");
    end else begin
      $display("%0d outputs unknown in %0d samples", unknown_outputs, unknown_samples);
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
