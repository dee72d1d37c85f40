// Hardened partition: two FMA lanes with their register banks, collectors and port units.
module spb_part
  import spb_part_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        op_valid,
  input  logic [63:0] op_data,
  input  logic [31:0] op_const,
  output logic        op_ready,
  output logic        rel_valid,
  output logic [7:0]  rel_tag,
  output logic        shf_out_valid,
  output logic [63:0] shf_out_data,
  input  logic        shf_credit,
  input  logic        shf_in_valid,
  input  logic [63:0] shf_in_data,
  output logic        ls_out_valid,
  output logic [11:0] ls_out_tag,
  output logic [63:0] ls_out_data,
  input  logic        ls_out_credit,
  input  logic        ls_in_valid,
  input  logic [9:0]  ls_in_tag,
  input  logic [63:0] ls_in_data,
  output logic        ls_in_credit,
  output logic        ls_up,
  input  logic        ls_peer_up,
  output logic        fault_lost,
  output logic        fault_stray,
  output logic        evt_bank_wait
);

  // RESET REGISTER
  // Its tree reaches every unit. The handshake and link-up outputs come
  // from their own port registers, which also take core_rst_n, so that they
  // fall in the first cycle of reset without a gate on this net.
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // OP QUEUE
  logic [COLLECTORS-1:0] allocate;
  part_op_t              allocate_op;
  logic [COLLECTORS-1:0] busy;

  spb_op_queue u_op_queue (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .op_valid    (op_valid),
    .op_data     (op_data),
    .op_const    (op_const),
    .ready       (op_ready),
    .busy        (busy),
    .allocate    (allocate),
    .allocate_op (allocate_op)
  );

  // COLLECTORS
  logic [BANKS-1:0][63:0]                   bank_data;
  kind_t [COLLECTORS-1:0]                   kind;
  logic [COLLECTORS-1:0][BANKS-1:0]         request;
  logic [COLLECTORS-1:0][BANKS-1:0]         request_more;
  logic [COLLECTORS-1:0][BANKS-1:0][7:0]    request_row;
  port_read_t [COLLECTORS-1:0]              port_read;
  logic [COLLECTORS-1:0]                    read_first;
  logic [COLLECTORS-1:0][BANKS-1:0]         collector_grant;
  logic [COLLECTORS-1:0]                    granted;
  logic [COLLECTORS-1:0]                    dispatch_ready;
  logic [COLLECTORS-1:0][SOURCES-1:0][63:0] operand;
  dispatch_info_t [COLLECTORS-1:0]          info;
  logic [COLLECTORS-1:0]                    dispatch_take;
  logic                                     link_down;
  logic                                     first_sent;
  logic [COLLECTORS-1:0]                    port_turn;

  for (genvar c = 0; c < COLLECTORS; c++) begin : gen_collector
    spb_collector u_collector (
      .clk            (core_clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .allocate       (allocate[c]),
      .allocate_op    (allocate_op),
      .busy           (busy[c]),
      .kind           (kind[c]),
      .request        (request[c]),
      .request_more   (request_more[c]),
      .request_row    (request_row[c]),
      .port_read      (port_read[c]),
      .read_first     (read_first[c]),
      .grant          (collector_grant[c]),
      .bank_data      (bank_data),
      .dispatch_ready (dispatch_ready[c]),
      .operand        (operand[c]),
      .info           (info[c]),
      .dispatch_take  (dispatch_take[c]),
      .link_down      (link_down),
      .port_sent      (first_sent && port_turn[c])
    );

    assign granted[c] = |collector_grant[c];
  end

  // READ ORDER
  logic [COLLECTORS-1:0]                 read_enable;
  logic [COLLECTORS-1:0][COLLECTORS-1:0] older;
  logic                                  shuffle_may_start;
  logic                                  port_credit;
  logic                                  load_slot_free;
  logic [RELEASE_SOURCES-1:0]            release_full;
  logic                                  shuffle_read;
  logic                                  shuffle_start;
  logic [2:0]                            shuffle_warp;
  logic [4:0]                            shuffle_rd;
  logic [BANKS-1:0]                      shuffle_bank;
  logic                                  port_read_valid;
  port_read_t                            port_info;

  spb_collector_order u_order (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .allocate           (allocate),
    .busy               (busy),
    .kind               (kind),
    .port_read          (port_read),
    .read_first         (read_first),
    .granted            (granted),
    .shuffle_may_start  (shuffle_may_start),
    .port_credit        (port_credit),
    .load_slot_free     (load_slot_free),
    .store_release_free (!release_full[RELEASE_STORE]),
    .read_enable        (read_enable),
    .older              (older),
    .port_turn          (port_turn),
    .shuffle_read       (shuffle_read),
    .shuffle_start      (shuffle_start),
    .shuffle_warp       (shuffle_warp),
    .shuffle_rd         (shuffle_rd),
    .shuffle_bank       (shuffle_bank),
    .port_read_valid    (port_read_valid),
    .port_info          (port_info)
  );

  // BANKS
  write_request_t [WRITERS-1:0]       write_request;
  logic [BANKS-1:0][REQUESTERS-1:0]   bank_request;
  logic [BANKS-1:0][REQUESTERS-1:0]   bank_grant;
  logic [BANKS-1:0]                   bank_waited;
  logic [WRITERS-1:0]                 write_grant;

  for (genvar k = 0; k < BANKS; k++) begin : gen_bank
    logic [COLLECTORS-1:0]      more;
    logic [COLLECTORS-1:0][7:0] row;

    for (genvar c = 0; c < COLLECTORS; c++) begin : gen_read
      assign bank_request[k][c] = request[c][k] && read_enable[c];
      assign more[c] = request_more[c][k];
      assign row[c] = request_row[c][k];
      assign collector_grant[c][k] = bank_grant[k][c];
    end

    for (genvar w = 0; w < WRITERS; w++) begin : gen_write
      assign bank_request[k][COLLECTORS+w] = write_request[w].valid && write_request[w].bank == 2'(k);
    end

    spb_bank_arbiter u_arbiter (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .request      (bank_request[k]),
      .request_more (more),
      .grant        (bank_grant[k]),
      .waited       (bank_waited[k])
    );

    spb_bank u_bank (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .grant         (bank_grant[k]),
      .read_row      (row),
      .write_request (write_request),
      .read_data     (bank_data[k])
    );
  end

  for (genvar w = 0; w < WRITERS; w++) begin : gen_write_grant
    logic [BANKS-1:0] by_bank;

    for (genvar k = 0; k < BANKS; k++) begin : gen_bank_grant
      assign by_bank[k] = bank_grant[k][COLLECTORS+w];
    end

    assign write_grant[w] = |by_bank;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      evt_bank_wait <= 1'b0;
    end else begin
      evt_bank_wait <= |bank_waited;
    end
  end

  // DISPATCH AND FMA LANES
  logic        fma_space;
  logic        issue;
  logic [63:0] lane_a;
  logic [63:0] lane_b;
  logic [63:0] lane_c;
  logic        neg_product;
  logic        neg_addend;
  logic [2:0]  issue_warp;
  logic [4:0]  issue_rd;
  logic [1:0]  issue_beat;
  logic        result_valid;
  logic [63:0] result;

  spb_dispatch u_dispatch (
    .ready       (dispatch_ready),
    .operand     (operand),
    .info        (info),
    .older       (older),
    .space       (fma_space),
    .take        (dispatch_take),
    .issue       (issue),
    .a           (lane_a),
    .b           (lane_b),
    .c           (lane_c),
    .neg_product (neg_product),
    .neg_addend  (neg_addend),
    .warp        (issue_warp),
    .rd          (issue_rd),
    .beat        (issue_beat)
  );

  // Both lanes run in lockstep, so the low lane's valid serves for the pair.
  spb_fma u_lane_low (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (issue),
    .a           (lane_a[31:0]),
    .b           (lane_b[31:0]),
    .c           (lane_c[31:0]),
    .neg_product (neg_product),
    .neg_addend  (neg_addend),
    .out_valid   (result_valid),
    .result      (result[31:0])
  );

  spb_fma u_lane_high (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (issue),
    .a           (lane_a[63:32]),
    .b           (lane_b[63:32]),
    .c           (lane_c[63:32]),
    .neg_product (neg_product),
    .neg_addend  (neg_addend),
    .out_valid   (),
    .result      (result[63:32])
  );

  // WRITEBACK
  logic [RELEASE_SOURCES-1:0]      release_set;
  logic [RELEASE_SOURCES-1:0][7:0] release_tag;
  logic                            block_free;

  spb_writeback_fma u_writeback_fma (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .issue         (issue),
    .warp          (issue_warp),
    .rd            (issue_rd),
    .beat          (issue_beat),
    .space         (fma_space),
    .result_valid  (result_valid),
    .result        (result),
    .write_request (write_request[0]),
    .write_grant   (write_grant[0]),
    .release_full  (release_full[RELEASE_FMA]),
    .release_set   (release_set[RELEASE_FMA]),
    .release_tag   (release_tag[RELEASE_FMA])
  );

  spb_writeback_shuffle u_writeback_shuffle (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .shf_in_valid  (shf_in_valid),
    .shf_in_data   (shf_in_data),
    .start         (shuffle_start),
    .warp          (shuffle_warp),
    .rd            (shuffle_rd),
    .block_free    (block_free),
    .write_request (write_request[1]),
    .write_grant   (write_grant[1]),
    .release_full  (release_full[RELEASE_SHUFFLE]),
    .release_set   (release_set[RELEASE_SHUFFLE]),
    .release_tag   (release_tag[RELEASE_SHUFFLE])
  );

  // SHUFFLE SOURCE
  spb_part_shuffle u_shuffle (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .shf_credit    (shf_credit),
    .shf_out_valid (shf_out_valid),
    .shf_out_data  (shf_out_data),
    .block_free    (block_free),
    .may_start     (shuffle_may_start),
    .read          (shuffle_read),
    .bank          (shuffle_bank),
    .start         (shuffle_start),
    .bank_data     (bank_data)
  );

  // LOAD-STORE UNIT
  spb_lsu u_lsu (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .ls_out_valid      (ls_out_valid),
    .ls_out_tag        (ls_out_tag),
    .ls_out_data       (ls_out_data),
    .ls_out_credit     (ls_out_credit),
    .ls_in_valid       (ls_in_valid),
    .ls_in_tag         (ls_in_tag),
    .ls_in_data        (ls_in_data),
    .ls_in_credit      (ls_in_credit),
    .ls_up             (ls_up),
    .ls_peer_up        (ls_peer_up),
    .fault_lost        (fault_lost),
    .fault_stray       (fault_stray),
    .link_down         (link_down),
    .port_credit       (port_credit),
    .load_slot_free    (load_slot_free),
    .read              (port_read_valid),
    .info              (port_info),
    .first_sent        (first_sent),
    .bank_data         (bank_data),
    .write_request     (write_request[2]),
    .write_grant       (write_grant[2]),
    .load_release_full (release_full[RELEASE_LOAD]),
    .load_release_set  (release_set[RELEASE_LOAD]),
    .load_release_tag  (release_tag[RELEASE_LOAD]),
    .store_release_set (release_set[RELEASE_STORE]),
    .store_release_tag (release_tag[RELEASE_STORE])
  );

  // RELEASES
  spb_release_queue u_release (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .set        (release_set),
    .set_tag    (release_tag),
    .full       (release_full),
    .rel_valid  (rel_valid),
    .rel_tag    (rel_tag)
  );

endmodule
