// AXI4-Lite control slave with the ID and CTRL registers, in the axi_clk domain.
module spb_axi (
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // WRITE
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,

  // READ
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // CORE DOMAIN
  output logic [2:0]   ctrl,            // count_enable, fill_enable, op_enable
  output logic [8:0]   fault_clear,     // held for one axi_clk cycle
  output logic [9:0]   counter_clear,
  input  logic [8:0]   fault,
  input  logic [319:0] counters,        // counter i in bits 32i+31:32i
  output logic         cleared          // every reset register at its reset value
);

  localparam logic [31:0] ID_VALUE = 32'h5350_4231;

  // WORD OFFSETS
  localparam logic [9:0] WORD_ID    = 10'h000;
  localparam logic [9:0] WORD_CTRL  = 10'h001;
  localparam logic [9:0] WORD_FAULT = 10'h002;

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        aw_accept;
  logic        w_accept;
  logic        ar_accept;
  logic        aw_held;
  logic        aw_held_next;
  logic        w_held;
  logic        w_held_next;
  logic        ar_held;
  logic [9:0]  aw_word;
  logic [8:0]  w_data;                  // only CTRL and FAULT use data bits
  logic [1:0]  w_strb;
  logic        w_strb_any;
  logic [9:0]  ar_word;
  logic        aw_clock;
  logic        w_clock;
  logic        ar_clock;
  logic        perform_write;
  logic        perform_read;
  logic        bvalid_q;
  logic        bvalid_next;
  logic        berr_q;
  logic        b_clock;
  logic        rvalid_q;
  logic        rvalid_next;
  logic        rerr_q;
  logic [31:0] rdata_q;
  logic        r_clock;
  logic        ctrl_write;
  logic        ctrl_clock;
  logic        write_mapped;
  logic [9:0]  write_counter;
  logic        read_mapped;
  logic [9:0]  read_counter;
  logic [31:0] read_value;

  // COUNTER DECODE
  // Counters 0 to 5 are at words 4 to 9 and the bank wait counters 6 to 9
  // at words 12 to 15.
  function automatic logic [9:0] counter_hit(input logic [9:0] word);
    for (int index = 0; index < 10; index++) begin
      counter_hit[index] = (word == ((index < 6) ? 10'(index + 4) : 10'(index + 6)));
    end
  endfunction

  function automatic logic mapped(input logic [9:0] word);
    mapped = (word == WORD_ID) | (word == WORD_CTRL) | (word == WORD_FAULT) | (|counter_hit(word));
  endfunction

  // HANDSHAKES
  assign axi_awready = awready_q & rst_n;
  assign axi_wready  = wready_q & rst_n;
  assign axi_arready = arready_q & rst_n;
  assign axi_bvalid  = bvalid_q & rst_n;
  assign axi_rvalid  = rvalid_q & rst_n;
  assign axi_bresp   = {berr_q, 1'b0};
  assign axi_rresp   = {rerr_q, 1'b0};
  assign axi_rdata   = rdata_q;

  assign aw_accept = axi_awvalid & axi_awready;
  assign w_accept  = axi_wvalid & axi_wready;
  assign ar_accept = axi_arvalid & axi_arready;

  // WRITE ADDRESS AND DATA
  // Each is held until both are present, and no new one is taken until
  // the response has gone.
  assign perform_write = aw_held & w_held;
  assign aw_held_next  = rst_n & (aw_accept | (aw_held & ~perform_write));
  assign w_held_next   = rst_n & (w_accept | (w_held & ~perform_write));
  assign bvalid_next   = rst_n & (perform_write | (bvalid_q & ~axi_bready));

  always_ff @(posedge axi_clk) begin
    aw_held   <= aw_held_next;
    w_held    <= w_held_next;
    bvalid_q  <= bvalid_next;
    awready_q <= ~aw_held_next & ~bvalid_next;
    wready_q  <= ~w_held_next & ~bvalid_next;
  end

  spb_icg u_aw_gate (
    .clk       (axi_clk),
    .enable    (aw_accept),
    .scan_en   (scan_en),
    .gated_clk (aw_clock)
  );

  always_ff @(posedge aw_clock) begin
    aw_word <= axi_awaddr[11:2];
  end

  spb_icg u_w_gate (
    .clk       (axi_clk),
    .enable    (w_accept),
    .scan_en   (scan_en),
    .gated_clk (w_clock)
  );

  always_ff @(posedge w_clock) begin
    w_data     <= axi_wdata[8:0];
    w_strb     <= axi_wstrb[1:0];
    w_strb_any <= |axi_wstrb;
  end

  // WRITE
  assign write_mapped  = mapped(aw_word);
  assign write_counter = counter_hit(aw_word);
  assign ctrl_write    = perform_write & (aw_word == WORD_CTRL) & w_strb[0];

  spb_icg u_b_gate (
    .clk       (axi_clk),
    .enable    (perform_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (b_clock)
  );

  always_ff @(posedge b_clock) begin
    berr_q <= rst_n & ~write_mapped;
  end

  spb_icg u_ctrl_gate (
    .clk       (axi_clk),
    .enable    (ctrl_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (ctrl_clock)
  );

  always_ff @(posedge ctrl_clock) begin
    ctrl <= rst_n ? w_data[2:0] : 3'b111;
  end

  // CLEAR STROBES
  // FAULT and the counters live on core_clk and act on these in the first
  // core cycle after the axi_clk edge that sets them.
  always_ff @(posedge axi_clk) begin
    if (!rst_n || !perform_write) begin
      fault_clear   <= 9'd0;
      counter_clear <= 10'd0;
    end else begin
      fault_clear[7:0] <= (aw_word == WORD_FAULT) ? (w_data[7:0] & {8{w_strb[0]}}) : 8'd0;
      fault_clear[8]   <= (aw_word == WORD_FAULT) & w_data[8] & w_strb[1];
      counter_clear    <= write_counter & {10{w_strb_any}};
    end
  end

  // READ ADDRESS
  assign perform_read = ar_held;
  assign rvalid_next  = rst_n & (perform_read | (rvalid_q & ~axi_rready));

  always_ff @(posedge axi_clk) begin
    ar_held   <= rst_n & ar_accept;
    rvalid_q  <= rvalid_next;
    arready_q <= ~(rst_n & ar_accept) & ~rvalid_next;
  end

  spb_icg u_ar_gate (
    .clk       (axi_clk),
    .enable    (ar_accept),
    .scan_en   (scan_en),
    .gated_clk (ar_clock)
  );

  always_ff @(posedge ar_clock) begin
    ar_word <= axi_araddr[11:2];
  end

  // READ DATA
  // FAULT and the counters are core_clk registers, read here as ordinary
  // single-cycle paths because both clocks come from one source.
  assign read_mapped  = mapped(ar_word);
  assign read_counter = counter_hit(ar_word);

  always_comb begin
    read_value = 32'd0;
    if (ar_word == WORD_ID) begin
      read_value = ID_VALUE;
    end
    if (ar_word == WORD_CTRL) begin
      read_value = {29'd0, ctrl};
    end
    if (ar_word == WORD_FAULT) begin
      read_value = {23'd0, fault};
    end
    for (int index = 0; index < 10; index++) begin
      if (read_counter[index]) begin
        read_value = counters[32*index +: 32];
      end
    end
  end

  spb_icg u_r_gate (
    .clk       (axi_clk),
    .enable    (perform_read | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (r_clock)
  );

  always_ff @(posedge r_clock) begin
    rerr_q  <= rst_n & ~read_mapped;
    rdata_q <= read_value;
  end

  // RESET STATE
  // The divider stops only once this is high. The response error bits and
  // the read data are left out, since nothing reads them while no response
  // is valid.
  assign cleared = ~aw_held & ~w_held & ~bvalid_q & awready_q & wready_q
                 & ~ar_held & ~rvalid_q & arready_q
                 & (ctrl == 3'b111)
                 & ~|fault_clear & ~|counter_clear;

endmodule
