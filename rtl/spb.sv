// Top level of the Lilongwe-SPB shading slice with its four partitions.
module spb (
  // CLOCK, RESET AND SCAN
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,
  output logic        clkdiv_phase,

  // OPS
  input  logic        op_valid,
  input  logic [63:0] op_data,
  output logic        op_ready,
  output logic        op_rel0_valid,
  output logic [7:0]  op_rel0_tag,
  output logic        op_rel1_valid,
  output logic [7:0]  op_rel1_tag,
  output logic        op_rel2_valid,
  output logic [7:0]  op_rel2_tag,
  output logic        op_rel3_valid,
  output logic [7:0]  op_rel3_tag,

  // CONSTANT FILL
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [8:0]  fill_addr,
  input  logic [63:0] fill_data,

  // LOAD-STORE
  output logic        ls0_out_valid,
  output logic [11:0] ls0_out_tag,
  output logic [63:0] ls0_out_data,
  input  logic        ls0_out_credit,
  input  logic        ls0_in_valid,
  input  logic [9:0]  ls0_in_tag,
  input  logic [63:0] ls0_in_data,
  output logic        ls0_in_credit,
  output logic        ls0_up,
  input  logic        ls0_peer_up,

  output logic        ls1_out_valid,
  output logic [11:0] ls1_out_tag,
  output logic [63:0] ls1_out_data,
  input  logic        ls1_out_credit,
  input  logic        ls1_in_valid,
  input  logic [9:0]  ls1_in_tag,
  input  logic [63:0] ls1_in_data,
  output logic        ls1_in_credit,
  output logic        ls1_up,
  input  logic        ls1_peer_up,

  output logic        ls2_out_valid,
  output logic [11:0] ls2_out_tag,
  output logic [63:0] ls2_out_data,
  input  logic        ls2_out_credit,
  input  logic        ls2_in_valid,
  input  logic [9:0]  ls2_in_tag,
  input  logic [63:0] ls2_in_data,
  output logic        ls2_in_credit,
  output logic        ls2_up,
  input  logic        ls2_peer_up,

  output logic        ls3_out_valid,
  output logic [11:0] ls3_out_tag,
  output logic [63:0] ls3_out_data,
  input  logic        ls3_out_credit,
  input  logic        ls3_in_valid,
  input  logic [9:0]  ls3_in_tag,
  input  logic [63:0] ls3_in_data,
  output logic        ls3_in_credit,
  output logic        ls3_up,
  input  logic        ls3_peer_up,

  // AXI4-LITE
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp
);

  logic         core_rst_n_int;
  logic         axi_rst_n_int;
  logic         divider_stop;
  logic         axi_cleared;
  logic         axi_clk;
  logic         phase;
  logic [2:0]   ctrl;
  logic         const_read_valid;
  logic [9:0]   const_read_index;
  logic [31:0]  const_value;
  logic         fill_event;
  logic         part_op_valid;
  logic [63:0]  part_op_data;
  logic [31:0]  part_op_const;
  logic [3:0]   part_ready;
  logic [3:0]   part_rel_valid;
  logic [31:0]  part_rel_tag;
  logic [3:0]   rel_valid;
  logic [31:0]  rel_tag;
  logic         mode_push;
  logic [12:0]  mode_entry;
  logic         mode_full;
  logic [3:0]   shf_out_valid;
  logic [255:0] shf_out_data;
  logic         shf_credit;
  logic         shf_in_valid;
  logic [255:0] shf_in_data;
  logic [3:0]   fault_lost;
  logic [3:0]   fault_stray;
  logic [3:0]   bank_wait;
  logic         op_event;
  logic         reserved_event;
  logic         fma_event;
  logic         shfl_event;
  logic         ldst_event;
  logic [8:0]   fault_clear;
  logic [9:0]   counter_clear;
  logic [8:0]   fault;
  logic [319:0] counters;

  // RESETS AND CLOCKS
  spb_reset u_reset (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .axi_cleared    (axi_cleared),
    .core_rst_n_int (core_rst_n_int),
    .axi_rst_n_int  (axi_rst_n_int),
    .divider_stop   (divider_stop)
  );

  spb_clkdiv u_clkdiv (
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .divider_stop (divider_stop),
    .axi_clk      (axi_clk),
    .phase        (phase)
  );

  assign clkdiv_phase = phase;

  // Chains 16 to 19 are stitched through the top logic after placement.
  assign scan_out[19:16] = 4'd0;

  // OP INGRESS
  spb_ingress u_ingress (
    .clk              (core_clk),
    .rst_n            (core_rst_n_int),
    .scan_en          (scan_en),
    .op_enable        (ctrl[0]),
    .op_valid         (op_valid),
    .op_data          (op_data),
    .op_ready         (op_ready),
    .const_read_valid (const_read_valid),
    .const_read_index (const_read_index),
    .const_value      (const_value),
    .part_ready       (part_ready),
    .part_op_valid    (part_op_valid),
    .part_op_data     (part_op_data),
    .part_op_const    (part_op_const),
    .mode_full        (mode_full),
    .mode_push        (mode_push),
    .mode_entry       (mode_entry),
    .op_event         (op_event),
    .reserved_event   (reserved_event),
    .fma_event        (fma_event),
    .shfl_event       (shfl_event),
    .ldst_event       (ldst_event)
  );

  // CONSTANT BANKS
  spb_const_banks u_const_banks (
    .clk         (core_clk),
    .rst_n       (core_rst_n_int),
    .scan_en     (scan_en),
    .fill_enable (ctrl[1]),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_addr   (fill_addr),
    .fill_data   (fill_data),
    .fill_event  (fill_event),
    .read_valid  (const_read_valid),
    .read_index  (const_read_index),
    .const_value (const_value)
  );

  // SHUFFLE
  spb_shuffle u_shuffle (
    .clk           (core_clk),
    .rst_n         (core_rst_n_int),
    .scan_en       (scan_en),
    .mode_push     (mode_push),
    .mode_entry    (mode_entry),
    .mode_full     (mode_full),
    .shf_out_valid (shf_out_valid),
    .shf_out_data  (shf_out_data),
    .shf_credit    (shf_credit),
    .shf_in_valid  (shf_in_valid),
    .shf_in_data   (shf_in_data)
  );

  // RELEASES
  spb_release u_release (
    .clk        (core_clk),
    .rst_n      (core_rst_n_int),
    .part_valid (part_rel_valid),
    .part_tag   (part_rel_tag),
    .rel_valid  (rel_valid),
    .rel_tag    (rel_tag)
  );

  assign op_rel0_valid = rel_valid[0];
  assign op_rel0_tag   = rel_tag[7:0];
  assign op_rel1_valid = rel_valid[1];
  assign op_rel1_tag   = rel_tag[15:8];
  assign op_rel2_valid = rel_valid[2];
  assign op_rel2_tag   = rel_tag[23:16];
  assign op_rel3_valid = rel_valid[3];
  assign op_rel3_tag   = rel_tag[31:24];

  // PARTITIONS
  // Each partition registers core_rst_n_int once more, so it enters reset
  // one edge after the top. The load-store ports pass straight through to
  // the north edge.

  spb_part u_part0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_int),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .op_valid      (part_op_valid),
    .op_data       (part_op_data),
    .op_const      (part_op_const),
    .op_ready      (part_ready[0]),
    .rel_valid     (part_rel_valid[0]),
    .rel_tag       (part_rel_tag[7:0]),
    .shf_out_valid (shf_out_valid[0]),
    .shf_out_data  (shf_out_data[63:0]),
    .shf_credit    (shf_credit),
    .shf_in_valid  (shf_in_valid),
    .shf_in_data   (shf_in_data[63:0]),
    .ls_out_valid  (ls0_out_valid),
    .ls_out_tag    (ls0_out_tag),
    .ls_out_data   (ls0_out_data),
    .ls_out_credit (ls0_out_credit),
    .ls_in_valid   (ls0_in_valid),
    .ls_in_tag     (ls0_in_tag),
    .ls_in_data    (ls0_in_data),
    .ls_in_credit  (ls0_in_credit),
    .ls_up         (ls0_up),
    .ls_peer_up    (ls0_peer_up),
    .fault_lost    (fault_lost[0]),
    .fault_stray   (fault_stray[0]),
    .evt_bank_wait (bank_wait[0])
  );

  spb_part u_part1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_int),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .op_valid      (part_op_valid),
    .op_data       (part_op_data),
    .op_const      (part_op_const),
    .op_ready      (part_ready[1]),
    .rel_valid     (part_rel_valid[1]),
    .rel_tag       (part_rel_tag[15:8]),
    .shf_out_valid (shf_out_valid[1]),
    .shf_out_data  (shf_out_data[127:64]),
    .shf_credit    (shf_credit),
    .shf_in_valid  (shf_in_valid),
    .shf_in_data   (shf_in_data[127:64]),
    .ls_out_valid  (ls1_out_valid),
    .ls_out_tag    (ls1_out_tag),
    .ls_out_data   (ls1_out_data),
    .ls_out_credit (ls1_out_credit),
    .ls_in_valid   (ls1_in_valid),
    .ls_in_tag     (ls1_in_tag),
    .ls_in_data    (ls1_in_data),
    .ls_in_credit  (ls1_in_credit),
    .ls_up         (ls1_up),
    .ls_peer_up    (ls1_peer_up),
    .fault_lost    (fault_lost[1]),
    .fault_stray   (fault_stray[1]),
    .evt_bank_wait (bank_wait[1])
  );

  spb_part u_part2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_int),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .op_valid      (part_op_valid),
    .op_data       (part_op_data),
    .op_const      (part_op_const),
    .op_ready      (part_ready[2]),
    .rel_valid     (part_rel_valid[2]),
    .rel_tag       (part_rel_tag[23:16]),
    .shf_out_valid (shf_out_valid[2]),
    .shf_out_data  (shf_out_data[191:128]),
    .shf_credit    (shf_credit),
    .shf_in_valid  (shf_in_valid),
    .shf_in_data   (shf_in_data[191:128]),
    .ls_out_valid  (ls2_out_valid),
    .ls_out_tag    (ls2_out_tag),
    .ls_out_data   (ls2_out_data),
    .ls_out_credit (ls2_out_credit),
    .ls_in_valid   (ls2_in_valid),
    .ls_in_tag     (ls2_in_tag),
    .ls_in_data    (ls2_in_data),
    .ls_in_credit  (ls2_in_credit),
    .ls_up         (ls2_up),
    .ls_peer_up    (ls2_peer_up),
    .fault_lost    (fault_lost[2]),
    .fault_stray   (fault_stray[2]),
    .evt_bank_wait (bank_wait[2])
  );

  spb_part u_part3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_int),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .op_valid      (part_op_valid),
    .op_data       (part_op_data),
    .op_const      (part_op_const),
    .op_ready      (part_ready[3]),
    .rel_valid     (part_rel_valid[3]),
    .rel_tag       (part_rel_tag[31:24]),
    .shf_out_valid (shf_out_valid[3]),
    .shf_out_data  (shf_out_data[255:192]),
    .shf_credit    (shf_credit),
    .shf_in_valid  (shf_in_valid),
    .shf_in_data   (shf_in_data[255:192]),
    .ls_out_valid  (ls3_out_valid),
    .ls_out_tag    (ls3_out_tag),
    .ls_out_data   (ls3_out_data),
    .ls_out_credit (ls3_out_credit),
    .ls_in_valid   (ls3_in_valid),
    .ls_in_tag     (ls3_in_tag),
    .ls_in_data    (ls3_in_data),
    .ls_in_credit  (ls3_in_credit),
    .ls_up         (ls3_up),
    .ls_peer_up    (ls3_peer_up),
    .fault_lost    (fault_lost[3]),
    .fault_stray   (fault_stray[3]),
    .evt_bank_wait (bank_wait[3])
  );

  // STATUS
  spb_status u_status (
    .clk           (core_clk),
    .rst_n         (core_rst_n_int),
    .scan_en       (scan_en),
    .count_enable  (ctrl[2]),
    .phase         (phase),
    .fault_clear   (fault_clear),
    .counter_clear (counter_clear),
    .fault_set     ({fault_stray, fault_lost, reserved_event}),
    .events        ({bank_wait, fill_event, ldst_event, shfl_event, fma_event, op_event, 1'b1}),
    .fault         (fault),
    .counters      (counters)
  );

  // AXI4-LITE
  spb_axi u_axi (
    .axi_clk       (axi_clk),
    .rst_n         (axi_rst_n_int),
    .scan_en       (scan_en),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .ctrl          (ctrl),
    .fault_clear   (fault_clear),
    .counter_clear (counter_clear),
    .fault         (fault),
    .counters      (counters),
    .cleared       (axi_cleared)
  );

endmodule
