// Scan shift through every chain of a stitched netlist, each SDFH stage inverting.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 10.0;        // shift clock
  localparam int  CHAINS = `CHAINS;
  localparam int  PATTERN = 160;        // bits compared at each scan_out

  logic              core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int                length [CHAINS];
  int                longest = 0;
  int                errors [CHAINS];
  int                failed_chains = 0;

  always #(PERIOD / 2) core_clk = ~core_clk;

  // DESIGN
  // Only the clock, reset and scan pins are driven, because no other input
  // reaches a flop in shift mode.
  `BLOCK dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // PATTERN
  // Alternating bits, then a walking one at a place that differs between
  // chains, then pseudo-random bits.
  function automatic logic pattern(input int chain, input int index);
    logic [31:0] hash;
    if (index < 32) begin
      return logic'((index + chain) % 2);
    end
    if (index < 96) begin
      return index == 40 + chain;
    end
    hash = index * 32'h9E37_79B1 + chain * 32'h85EB_CA6B;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    return ^hash[31:16];
  endfunction

  // CHAIN LENGTHS
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int stages;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), stages) || stages < 1) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = stages;
      longest = (length[chain] > longest) ? length[chain] : longest;
      errors[chain] = 0;
    end
  end

  // SHIFT
  // Bit t enters at edge t+1, so the last of n stages holds it after edge
  // t+n, inverted when n is odd.
  initial begin
    #1;
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      @(posedge core_clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = cycle + 1 - length[chain];
        if (index >= 0 && index < PATTERN) begin
          expected = pattern(chain, index) ^ logic'(length[chain] % 2);
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("SCAN FAIL: chain %0d bit %0d: scan_out %b, expected %b", chain, index,
                       scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d stages, %0d of %0d bits wrong", chain, length[chain], errors[chain], PATTERN);
      failed_chains += (errors[chain] != 0);
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
