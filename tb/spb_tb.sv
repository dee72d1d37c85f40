// Self-checking top-level testbench of spb, driven from the port specification.
module spb_tb;

  // SIZES AND ENCODINGS
  localparam int WARPS = 8;
  localparam int REGISTERS = 32;
  localparam int THREADS = 32;
  localparam int PARTITIONS = 4;
  localparam int REQUEST_ENTRIES = 15;
  localparam int RETURN_ENTRIES = 8;
  localparam int MAX_LOADS = 8;
  localparam int CONSTANTS = 1024;
  localparam int ROWS = 512;

  localparam logic [3:0] OP_FFMA = 4'd1;
  localparam logic [3:0] OP_FMUL = 4'd2;
  localparam logic [3:0] OP_FADD = 4'd3;
  localparam logic [3:0] OP_SHFL = 4'd4;
  localparam logic [3:0] OP_LD   = 4'd5;
  localparam logic [3:0] OP_ST   = 4'd6;

  localparam logic [2:0] MODE_IDX    = 3'd0;
  localparam logic [2:0] MODE_UP     = 3'd1;
  localparam logic [2:0] MODE_DOWN   = 3'd2;
  localparam logic [2:0] MODE_XOR    = 3'd3;
  localparam logic [2:0] MODE_COARSE = 3'd4;
  localparam logic [2:0] MODE_FINE   = 3'd5;

  localparam logic [1:0] KIND_LOAD          = 2'd0;
  localparam logic [1:0] KIND_STORE_ADDRESS = 2'd1;
  localparam logic [1:0] KIND_STORE_DATA    = 2'd2;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_FAULT      = 12'h008;
  localparam logic [11:0] ADDR_CYCLES     = 12'h010;
  localparam logic [11:0] ADDR_OPS        = 12'h014;
  localparam logic [11:0] ADDR_FMAS       = 12'h018;
  localparam logic [11:0] ADDR_SHFLS      = 12'h01C;
  localparam logic [11:0] ADDR_LDSTS      = 12'h020;
  localparam logic [11:0] ADDR_FILLS      = 12'h024;
  localparam logic [11:0] ADDR_BANK_WAIT  = 12'h030;

  localparam logic [31:0] ID_VALUE   = 32'h5350_4231;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0007;
  localparam logic [1:0]  RESP_OKAY   = 2'd0;
  localparam logic [1:0]  RESP_SLVERR = 2'd2;

  localparam int FAULT_RESERVED = 0;
  localparam int FAULT_LOST     = 1;
  localparam int FAULT_STRAY    = 5;

  localparam logic [31:0] FLOAT_ONE        = 32'h3F80_0000;
  localparam logic [31:0] FLOAT_MINUS_ZERO = 32'h8000_0000;

  localparam int SHUFFLE_FIXED_STAGES = 9;
  localparam int SHUFFLE_LATENCY_GOAL = 14;
  localparam int THROUGHPUT_GOAL = 250;
  localparam int STEADY_WINDOW = 2000;

  // CLOCK
  real period_ns;
  logic core_clk;

  initial begin
    core_clk = 1'b0;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // DUT PORTS
  logic        core_rst_n;
  logic        axi_rst_n;
  logic        scan_en;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;
  wire         clkdiv_phase;

  logic        op_valid;
  logic [63:0] op_data;
  wire         op_ready;
  wire  [3:0]       rel_valid;
  wire  [3:0][7:0]  rel_tag;

  logic        fill_valid;
  wire         fill_ready;
  logic [8:0]  fill_addr;
  logic [63:0] fill_data;

  wire  [3:0]        ls_out_valid;
  wire  [3:0][11:0]  ls_out_tag;
  wire  [3:0][63:0]  ls_out_data;
  logic [3:0]        ls_out_credit;
  logic [3:0]        ls_in_valid;
  logic [3:0][9:0]   ls_in_tag;
  logic [3:0][63:0]  ls_in_data;
  wire  [3:0]        ls_in_credit;
  wire  [3:0]        ls_up;
  logic [3:0]        ls_peer_up;

  logic        axi_awvalid;
  wire         axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  wire         axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  wire         axi_bvalid;
  logic        axi_bready;
  wire  [1:0]  axi_bresp;
  logic        axi_arvalid;
  wire         axi_arready;
  logic [11:0] axi_araddr;
  wire         axi_rvalid;
  logic        axi_rready;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;

  // DUT
  spb dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .clkdiv_phase   (clkdiv_phase),
    .op_valid       (op_valid),
    .op_data        (op_data),
    .op_ready       (op_ready),
    .op_rel0_valid  (rel_valid[0]),
    .op_rel0_tag    (rel_tag[0]),
    .op_rel1_valid  (rel_valid[1]),
    .op_rel1_tag    (rel_tag[1]),
    .op_rel2_valid  (rel_valid[2]),
    .op_rel2_tag    (rel_tag[2]),
    .op_rel3_valid  (rel_valid[3]),
    .op_rel3_tag    (rel_tag[3]),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .ls0_out_valid  (ls_out_valid[0]),
    .ls0_out_tag    (ls_out_tag[0]),
    .ls0_out_data   (ls_out_data[0]),
    .ls0_out_credit (ls_out_credit[0]),
    .ls0_in_valid   (ls_in_valid[0]),
    .ls0_in_tag     (ls_in_tag[0]),
    .ls0_in_data    (ls_in_data[0]),
    .ls0_in_credit  (ls_in_credit[0]),
    .ls0_up         (ls_up[0]),
    .ls0_peer_up    (ls_peer_up[0]),
    .ls1_out_valid  (ls_out_valid[1]),
    .ls1_out_tag    (ls_out_tag[1]),
    .ls1_out_data   (ls_out_data[1]),
    .ls1_out_credit (ls_out_credit[1]),
    .ls1_in_valid   (ls_in_valid[1]),
    .ls1_in_tag     (ls_in_tag[1]),
    .ls1_in_data    (ls_in_data[1]),
    .ls1_in_credit  (ls_in_credit[1]),
    .ls1_up         (ls_up[1]),
    .ls1_peer_up    (ls_peer_up[1]),
    .ls2_out_valid  (ls_out_valid[2]),
    .ls2_out_tag    (ls_out_tag[2]),
    .ls2_out_data   (ls_out_data[2]),
    .ls2_out_credit (ls_out_credit[2]),
    .ls2_in_valid   (ls_in_valid[2]),
    .ls2_in_tag     (ls_in_tag[2]),
    .ls2_in_data    (ls_in_data[2]),
    .ls2_in_credit  (ls_in_credit[2]),
    .ls2_up         (ls_up[2]),
    .ls2_peer_up    (ls_peer_up[2]),
    .ls3_out_valid  (ls_out_valid[3]),
    .ls3_out_tag    (ls_out_tag[3]),
    .ls3_out_data   (ls_out_data[3]),
    .ls3_out_credit (ls_out_credit[3]),
    .ls3_in_valid   (ls_in_valid[3]),
    .ls3_in_tag     (ls_in_tag[3]),
    .ls3_in_data    (ls_in_data[3]),
    .ls3_in_credit  (ls_in_credit[3]),
    .ls3_up         (ls_up[3]),
    .ls3_peer_up    (ls_peer_up[3]),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp)
  );

  // TYPES
  typedef struct {
    int                id;
    logic [63:0]       word;
    int                not_before;     // earliest edge of acceptance
    int                edge_parity;    // -1 any edge, 1 an axi_clk edge, 0 an edge between
    int                phase;          // measured phase of the workload, 0 for none
    bit                has_expect;     // results given by the test (FMA vectors)
    logic [31:0][31:0] expect_value;
    logic [31:0]       expect_defined;
    bit                has_table;      // shuffle sources given by the case file
    logic [31:0][4:0]  table_source;
    logic [31:0][31:0] load_value;     // what the L1 returns for an LD
    int                accept_edge;
    int                complete_edge;
    logic [3:0]        released;
    logic [3:0][3:0]   sent;           // request beats seen, per partition
    logic [3:0][3:0]   taken;          // return beats taken, per partition
    logic [3:0]        lost;
  } op_t;

  typedef struct {
    int          id;
    logic [11:0] tag;
    logic [63:0] data;
    logic [1:0]  defined;
  } beat_t;

  typedef struct {
    logic [8:0]  addr;
    logic [63:0] data;
    int          not_before;
  } fill_t;

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          address_delay;
    int          data_delay;
    int          response_delay;
    int          after_write;     // read offered once this write's address and data are in
    bit          done;
    logic [1:0]  resp;
    logic [31:0] rdata;
    logic [31:0] model_value;     // CTRL as the bench expects it at the sampling edge
    int          address_edge;
    int          data_edge;
    int          perform_edge;
  } axi_txn_t;

  typedef struct {
    logic             op_ready;
    logic             fill_ready;
    logic             phase;
    logic [3:0]       rel_valid;
    logic [3:0][7:0]  rel_tag;
    logic [3:0]       out_valid;
    logic [3:0][11:0] out_tag;
    logic [3:0][63:0] out_data;
    logic [3:0]       in_credit;
    logic [3:0]       up;
    logic             awready;
    logic             wready;
    logic             bvalid;
    logic [1:0]       bresp;
    logic             arready;
    logic             rvalid;
    logic [31:0]      rdata;
    logic [1:0]       rresp;
  } sample_t;

  // STATE
  string test_name;
  int    cycle;            // number of the last core edge accounted
  event  cycle_done;
  int    errors;
  bit    checks_on;
  bit    lockstep_on;      // the four neighbours are driven alike
  int    watchdog_limit;
  int    last_progress;

  sample_t now_sample;     // outputs after the last edge, sampled at the next
  sample_t last_sample;

  // ops
  op_t ops [int];
  int  outstanding [$];
  op_t program_queue [$];
  int  next_id;
  bit  front_end_on;
  bit  pace_on;
  int  pace_cycles;
  int  last_accept_edge;
  int  watch_id;
  int  watch_accept_edge;
  int  watch_row;
  int  fill_edges [$];

  // register contents, undefined until loaded
  logic [31:0] reg_value   [WARPS][REGISTERS][THREADS];
  bit          reg_defined [WARPS][REGISTERS][THREADS];
  int          writers     [WARPS][REGISTERS];
  int          readers     [WARPS][REGISTERS];
  int          stores      [WARPS][REGISTERS];

  // constant store
  logic [31:0] const_value   [CONSTANTS];
  bit          const_defined [CONSTANTS];
  int          row_fill_edge [ROWS];
  fill_t       fill_queue [$];
  int          last_fill_edge;

  // load-store neighbours
  bit    l1_up [PARTITIONS];
  bit    link [PARTITIONS];
  int    part_credits [PARTITIONS];
  int    l1_return_credits [PARTITIONS];
  beat_t l1_requests [PARTITIONS][$];
  beat_t l1_returns [PARTITIONS][$];
  beat_t expected_requests [PARTITIONS][$];
  int    l1_credit_budget [PARTITIONS];
  int    l1_return_budget [PARTITIONS];
  int    l1_stall_percent [PARTITIONS];
  int    l1_return_stall_percent [PARTITIONS];
  bit    l1_hold [PARTITIONS];
  bit    l1_reorder [PARTITIONS];
  bit    l1_sent_with_credit [PARTITIONS];
  logic [9:0] l1_strays [PARTITIONS][$];
  bit    l1_stray_at_link_up [PARTITIONS];
  bit    l1_stray_stream [PARTITIONS];
  bit    l1_stray_after_link_up [PARTITIONS];
  bit    l1_beat_on_credit [PARTITIONS];
  int    link_up_edge [PARTITIONS];
  int    return_grants [PARTITIONS];
  int    stray_count [PARTITIONS];
  int    checked_threads;
  int    accepted [16];

  // reset model: two synchronizer stages per domain and the partitions' register
  logic core_sync1, core_sync2, part_sync;
  logic axi_sync1, axi_sync2;
  bit   top_reset, part_reset, axi_reset;
  int   top_release_edge;
  int   part_release_edge;
  int   orphan_until;
  int   phase_check_resume;
  int   hold_axi_edges;    // axi_clk edges while both resets were held at power-up
  bit   ready_after_reset;

  // status registers as the bench expects them
  logic [8:0]  fault_expected;
  int unsigned count_ops, count_fmas, count_shfls, count_ldsts, count_fills;
  int          cycle_count_base;
  logic [31:0] ctrl_model;
  int          ctrl_change_edge;

  // AXI4-Lite manager
  axi_txn_t axi_txns [int];
  int  axi_next_id;
  int  axi_write_queue [$];
  int  axi_read_queue [$];
  int  write_offer, read_offer;
  bit  write_address_done, write_data_done;
  int  write_address_wait, write_data_wait, read_address_wait;
  int  write_inflight [$];
  int  read_inflight [$];
  int  write_response_wait, read_response_wait;
  bit  axi_early_offer;
  bit  axi_background;
  bit  axi_reset_before;

  // measurements
  int  phase_completions [4][$];
  int  phase_first_accept [4];
  int  worst_shuffle_latency [4];

  // case files
  logic [131:0] fma_vectors [4096];
  logic [175:0] shuffle_cases [256];
  int           shuffle_case_count;

  // HELPERS
  // Helpers that touch no bench state are kept out of line. Copied into every
  // caller, as the simulator does by default, they made the C++ too large to build.
  function automatic void error(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic logic [3:0] opcode_of(input logic [63:0] word);
    /* verilator no_inline_task */
    return word[63:60];
  endfunction

  function automatic int warp_of(input logic [63:0] word);
    /* verilator no_inline_task */
    return int'(word[59:57]);
  endfunction

  function automatic int rd_of(input logic [63:0] word);
    /* verilator no_inline_task */
    return int'(word[56:52]);
  endfunction

  function automatic int ra_of(input logic [63:0] word);
    /* verilator no_inline_task */
    return int'(word[51:47]);
  endfunction

  function automatic int rb_of(input logic [63:0] word);
    /* verilator no_inline_task */
    return int'(word[46:42]);
  endfunction

  function automatic int rc_of(input logic [63:0] word);
    /* verilator no_inline_task */
    return int'(word[41:37]);
  endfunction

  function automatic bit valid_opcode(input logic [3:0] opcode);
    /* verilator no_inline_task */
    return opcode >= OP_FFMA && opcode <= OP_ST;
  endfunction

  function automatic bit is_fma(input logic [3:0] opcode);
    /* verilator no_inline_task */
    return opcode == OP_FFMA || opcode == OP_FMUL || opcode == OP_FADD;
  endfunction

  // registers an op reads, by the op's own rules
  function automatic logic [31:0] source_mask(input logic [63:0] word);
    /* verilator no_inline_task */
    logic [31:0] mask;
    logic [3:0]  opcode;
    mask = '0;
    opcode = opcode_of(word);
    case (opcode)
      OP_FFMA: begin
        mask[ra_of(word)] = 1'b1;
        if (!word[25]) mask[rb_of(word)] = 1'b1;
        if (!word[26]) mask[rc_of(word)] = 1'b1;
      end
      OP_FMUL: begin
        mask[ra_of(word)] = 1'b1;
        if (!word[25]) mask[rb_of(word)] = 1'b1;
      end
      OP_FADD: begin
        mask[ra_of(word)] = 1'b1;
        if (!word[26]) mask[rc_of(word)] = 1'b1;
      end
      OP_SHFL, OP_LD: mask[ra_of(word)] = 1'b1;
      OP_ST: begin
        mask[ra_of(word)] = 1'b1;
        mask[rb_of(word)] = 1'b1;
      end
      default: mask = '0;
    endcase
    return mask;
  endfunction

  function automatic int dest_of(input logic [63:0] word);
    /* verilator no_inline_task */
    logic [3:0] opcode;
    opcode = opcode_of(word);
    if (is_fma(opcode) || opcode == OP_SHFL || opcode == OP_LD) return rd_of(word);
    return -1;
  endfunction

  function automatic logic [7:0] tag_of(input logic [63:0] word);
    /* verilator no_inline_task */
    if (opcode_of(word) == OP_ST) return {word[59:57], word[46:42]};
    return {word[59:57], word[56:52]};
  endfunction

  function automatic int thread_at(input int partition, input int beat, input int half);
    /* verilator no_inline_task */
    return 8 * beat + 2 * partition + half;
  endfunction

  // ARITHMETIC
  function automatic bit integer_float(input logic [31:0] f, output longint value);
    /* verilator no_inline_task */
    int         exponent;
    logic [23:0] significand;
    value = 0;
    if (f[30:0] == 31'd0) return 1'b1;
    exponent = int'(f[30:23]) - 127;
    if (exponent < 0 || exponent > 23) return 1'b0;
    significand = {1'b1, f[22:0]};
    if ((significand & ((24'd1 << (23 - exponent)) - 24'd1)) != 24'd0) return 1'b0;
    value = longint'(significand >> (23 - exponent));
    return 1'b1;
  endfunction

  function automatic logic [31:0] float_of(input longint value);
    /* verilator no_inline_task */
    logic   sign;
    longint magnitude;
    int     msb;
    if (value == 0) return 32'd0;
    sign = value < 0;
    magnitude = sign ? -value : value;
    msb = 0;
    for (int i = 0; i < 25; i++)
      if (((magnitude >> i) & 1) != 0) msb = i;
    return {sign, 8'(127 + msb), 23'((magnitude << (23 - msb)) & 64'h7F_FFFF)};
  endfunction

  // Exact only for integer operands whose result stays below 2**24; other
  // operands leave the result unknown to the bench.
  function automatic bit exact_fma(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                                   input logic neg_product, input logic neg_addend,
                                   output logic [31:0] result);
    /* verilator no_inline_task */
    longint a_value, b_value, c_value, product, sum;
    logic   product_sign, addend_sign;
    result = '0;
    if (!integer_float(a, a_value) || !integer_float(b, b_value) || !integer_float(c, c_value)) return 1'b0;
    product_sign = a[31] ^ b[31] ^ neg_product;
    addend_sign = c[31] ^ neg_addend;
    product = a_value * b_value;
    sum = (product_sign ? -product : product) + (addend_sign ? -c_value : c_value);
    if (sum == 0) begin
      result = {(product == 0 && c_value == 0) ? (product_sign & addend_sign) : 1'b0, 31'd0};
      return 1'b1;
    end
    if (sum >= 64'sd16777216 || sum <= -64'sd16777216) return 1'b0;
    result = float_of(sum);
    return 1'b1;
  endfunction

  function automatic logic [31:0] small_float(input int value);
    /* verilator no_inline_task */
    return float_of(longint'(value));
  endfunction

  function automatic int shuffle_source(input logic [2:0] mode, input logic [4:0] b, input logic [4:0] c,
                                        input int thread);
    /* verilator no_inline_task */
    int j;
    int position;
    case (mode)
      MODE_IDX: begin
        j = int'(b);
        if (j > int'(c)) j = thread;
      end
      MODE_UP: begin
        j = thread - int'(b);
        if (j < int'(c)) j = thread;
      end
      MODE_DOWN: begin
        j = thread + int'(b);
        if (j > int'(c)) j = thread;
      end
      MODE_XOR: begin
        j = thread ^ int'(b);
        if (j > int'(c)) j = thread;
      end
      MODE_COARSE: begin
        position = b[1] ? (b[0] ? 2 : 1) : 0;
        j = (thread & ~3) + position;
      end
      MODE_FINE: begin
        if (!b[0]) position = (thread & 2) | int'(b[1]);
        else position = (int'(b[1]) << 1) | (thread & 1);
        j = (thread & ~3) + position;
      end
      default: j = thread;
    endcase
    return j;
  endfunction

  // OP BUILDERS
  // Fields that an opcode does not use get random values.
  function automatic op_t blank_op();
    /* verilator no_inline_task */
    op_t o;
    o.id = -1;
    o.word = {$urandom, $urandom};
    o.not_before = 0;
    o.edge_parity = -1;
    o.phase = 0;
    o.has_expect = 1'b0;
    o.expect_value = '0;
    o.expect_defined = '0;
    o.has_table = 1'b0;
    o.table_source = '0;
    o.load_value = '0;
    o.accept_edge = -1;
    o.complete_edge = -1;
    o.released = '0;
    o.sent = '0;
    o.taken = '0;
    o.lost = '0;
    return o;
  endfunction

  function automatic op_t make_fma(input logic [3:0] opcode, input int warp, input int rd, input int ra,
                                   input int rb, input int rc, input logic [1:0] const_sel,
                                   input int const_index, input logic neg_product, input logic neg_addend);
    /* verilator no_inline_task */
    op_t o;
    o = blank_op();
    o.word[63:60] = opcode;
    o.word[59:57] = 3'(warp);
    o.word[56:52] = 5'(rd);
    o.word[51:47] = 5'(ra);
    o.word[46:42] = 5'(rb);
    o.word[41:37] = 5'(rc);
    o.word[36:27] = 10'(const_index);
    o.word[26:25] = const_sel;
    o.word[24] = neg_product;
    o.word[23] = neg_addend;
    return o;
  endfunction

  function automatic op_t make_shfl(input int warp, input int rd, input int ra, input logic [2:0] mode,
                                    input logic [4:0] b, input logic [4:0] c);
    /* verilator no_inline_task */
    op_t o;
    o = blank_op();
    o.word[63:60] = OP_SHFL;
    o.word[59:57] = 3'(warp);
    o.word[56:52] = 5'(rd);
    o.word[51:47] = 5'(ra);
    o.word[22:20] = mode;
    o.word[19:15] = b;
    o.word[14:10] = c;
    return o;
  endfunction

  function automatic op_t make_load(input int warp, input int rd, input int ra, input logic [31:0][31:0] values);
    /* verilator no_inline_task */
    op_t o;
    o = blank_op();
    o.word[63:60] = OP_LD;
    o.word[59:57] = 3'(warp);
    o.word[56:52] = 5'(rd);
    o.word[51:47] = 5'(ra);
    o.load_value = values;
    return o;
  endfunction

  function automatic op_t make_store(input int warp, input int ra, input int rb);
    /* verilator no_inline_task */
    op_t o;
    o = blank_op();
    o.word[63:60] = OP_ST;
    o.word[59:57] = 3'(warp);
    o.word[51:47] = 5'(ra);
    o.word[46:42] = 5'(rb);
    return o;
  endfunction

  function automatic op_t make_reserved(input logic [3:0] opcode);
    /* verilator no_inline_task */
    op_t o;
    o = blank_op();
    o.word[63:60] = opcode;
    return o;
  endfunction

  function automatic logic [31:0][31:0] small_values(input int low, input int high);
    /* verilator no_inline_task */
    logic [31:0][31:0] values;
    for (int t = 0; t < THREADS; t++) values[t] = small_float(low + int'($urandom_range(high - low)));
    return values;
  endfunction

  function automatic logic [31:0][31:0] random_values();
    /* verilator no_inline_task */
    logic [31:0][31:0] values;
    for (int t = 0; t < THREADS; t++) values[t] = $urandom;
    return values;
  endfunction

  function automatic logic [63:0] beat_data(input int warp, input int register, input int partition, input int beat);
    return {reg_value[warp][register][thread_at(partition, beat, 1)],
            reg_value[warp][register][thread_at(partition, beat, 0)]};
  endfunction

  function automatic logic [1:0] beat_defined(input int warp, input int register, input int partition, input int beat);
    return {reg_defined[warp][register][thread_at(partition, beat, 1)],
            reg_defined[warp][register][thread_at(partition, beat, 0)]};
  endfunction

  // MODEL OF AN ACCEPTED OP
  function automatic void execute_fma(inout op_t o);
    logic [63:0] word;
    int          warp, rd;
    logic [31:0] a, b, c, value;
    bit          a_defined, b_defined, c_defined, known;
    logic        neg_addend;
    logic [31:0] result [THREADS];
    bit          defined [THREADS];
    word = o.word;
    warp = warp_of(word);
    rd = rd_of(word);
    for (int t = 0; t < THREADS; t++) begin
      a = reg_value[warp][ra_of(word)][t];
      a_defined = reg_defined[warp][ra_of(word)][t];
      if (opcode_of(word) == OP_FADD) begin
        b = FLOAT_ONE;
        b_defined = 1'b1;
      end else if (word[25]) begin
        b = const_value[word[36:27]];
        b_defined = const_defined[word[36:27]];
      end else begin
        b = reg_value[warp][rb_of(word)][t];
        b_defined = reg_defined[warp][rb_of(word)][t];
      end
      neg_addend = word[23];
      if (opcode_of(word) == OP_FMUL) begin
        c = FLOAT_MINUS_ZERO;
        c_defined = 1'b1;
        neg_addend = 1'b0;
      end else if (word[26]) begin
        c = const_value[word[36:27]];
        c_defined = const_defined[word[36:27]];
      end else begin
        c = reg_value[warp][rc_of(word)][t];
        c_defined = reg_defined[warp][rc_of(word)][t];
      end
      if (o.has_expect) begin
        value = o.expect_value[t];
        known = o.expect_defined[t];
      end else begin
        known = exact_fma(a, b, c, word[24], neg_addend, value);
      end
      result[t] = value;
      defined[t] = known && a_defined && b_defined && c_defined;
    end
    for (int t = 0; t < THREADS; t++) begin
      reg_value[warp][rd][t] = result[t];
      reg_defined[warp][rd][t] = defined[t];
    end
  endfunction

  function automatic void execute_shfl(inout op_t o);
    logic [63:0] word;
    int          warp, j;
    logic [31:0] result [THREADS];
    bit          defined [THREADS];
    word = o.word;
    warp = warp_of(word);
    for (int t = 0; t < THREADS; t++) begin
      j = shuffle_source(word[22:20], word[19:15], word[14:10], t);
      if (o.has_table && int'(o.table_source[t]) != j)
        error($sformatf("shuffle case file gives source %0d for thread %0d of mode %0d b %0d c %0d, the rule gives %0d",
                        o.table_source[t], t, word[22:20], word[19:15], word[14:10], j));
      if (o.has_table) j = int'(o.table_source[t]);
      result[t] = reg_value[warp][ra_of(word)][j];
      defined[t] = reg_defined[warp][ra_of(word)][j];
    end
    for (int t = 0; t < THREADS; t++) begin
      reg_value[warp][rd_of(word)][t] = result[t];
      reg_defined[warp][rd_of(word)][t] = defined[t];
    end
  endfunction

  function automatic void queue_requests(input op_t o);
    beat_t beat;
    int    warp;
    warp = warp_of(o.word);
    beat.id = o.id;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int b = 0; b < 4; b++) begin
        if (opcode_of(o.word) == OP_LD) beat.tag = {KIND_LOAD, o.word[59:57], o.word[56:52], 2'(b)};
        else beat.tag = {KIND_STORE_ADDRESS, o.word[59:57], o.word[46:42], 2'(b)};
        beat.data = beat_data(warp, ra_of(o.word), p, b);
        beat.defined = beat_defined(warp, ra_of(o.word), p, b);
        expected_requests[p].push_back(beat);
      end
      if (opcode_of(o.word) == OP_ST) begin
        for (int b = 0; b < 4; b++) begin
          beat.tag = {KIND_STORE_DATA, o.word[59:57], o.word[46:42], 2'(b)};
          beat.data = beat_data(warp, rb_of(o.word), p, b);
          beat.defined = beat_defined(warp, rb_of(o.word), p, b);
          expected_requests[p].push_back(beat);
        end
      end
    end
  endfunction

  function automatic void accept_op();
    op_t         o;
    logic [3:0]  opcode;
    logic [31:0] sources;
    int          warp, dest;
    o = program_queue.pop_front();
    o.accept_edge = cycle;
    last_accept_edge = cycle;
    if (o.id == watch_id) watch_accept_edge = cycle;
    last_progress = cycle;
    opcode = opcode_of(o.word);
    accepted[opcode]++;
    if (ctrl_model[2]) count_ops++;
    if (!valid_opcode(opcode)) begin
      set_fault(FAULT_RESERVED);
      return;
    end
    if (ctrl_model[2]) begin
      if (is_fma(opcode)) count_fmas++;
      else if (opcode == OP_SHFL) count_shfls++;
      else count_ldsts++;
    end
    if (o.phase > 0 && phase_first_accept[o.phase] < 0) phase_first_accept[o.phase] = cycle;
    if (is_fma(opcode)) execute_fma(o);
    else if (opcode == OP_SHFL) execute_shfl(o);
    else queue_requests(o);
    warp = warp_of(o.word);
    sources = source_mask(o.word);
    for (int r = 0; r < REGISTERS; r++)
      if (sources[r]) readers[warp][r]++;
    dest = dest_of(o.word);
    if (dest >= 0) writers[warp][dest]++;
    if (opcode == OP_ST) stores[warp][rb_of(o.word)]++;
    ops[o.id] = o;
    outstanding.push_back(o.id);
  endfunction

  function automatic void complete_op(input int index);
    op_t         o;
    logic [31:0] sources;
    int          warp, dest, latency;
    o = ops[outstanding[index]];
    warp = warp_of(o.word);
    sources = source_mask(o.word);
    for (int r = 0; r < REGISTERS; r++)
      if (sources[r]) readers[warp][r]--;
    dest = dest_of(o.word);
    if (dest >= 0) writers[warp][dest]--;
    if (opcode_of(o.word) == OP_ST) stores[warp][rb_of(o.word)]--;
    if (o.phase > 0) begin
      phase_completions[o.phase].push_back(cycle);
      if (opcode_of(o.word) == OP_SHFL) begin
        // The op is complete at the last partition's release.
        latency = cycle - o.accept_edge - SHUFFLE_FIXED_STAGES;
        if (latency > worst_shuffle_latency[o.phase]) worst_shuffle_latency[o.phase] = latency;
      end
    end
    ops.delete(o.id);
    outstanding.delete(index);
  endfunction

  function automatic void finish_load(input int id, input int p);
    op_t o;
    int  warp, rd, t;
    o = ops[id];
    warp = warp_of(o.word);
    rd = rd_of(o.word);
    if (o.taken[p] != 4'hF && !o.lost[p])
      error($sformatf("partition %0d released LD of warp %0d r%0d before its data returned", p, warp, rd));
    for (int b = 0; b < 4; b++) begin
      for (int h = 0; h < 2; h++) begin
        t = thread_at(p, b, h);
        reg_value[warp][rd][t] = o.load_value[t];
        reg_defined[warp][rd][t] = (o.taken[p] == 4'hF);
      end
    end
  endfunction

  function automatic void handle_release(input int p, input logic [7:0] tag);
    int found;
    found = -1;
    foreach (outstanding[i]) begin
      if (found < 0 && !ops[outstanding[i]].released[p] && tag_of(ops[outstanding[i]].word) == tag) found = i;
    end
    if (found < 0) begin
      error($sformatf("partition %0d released tag %02h (warp %0d r%0d) that matches no op", p, tag, tag[7:5], tag[4:0]));
      return;
    end
    last_progress = cycle;
    ops[outstanding[found]].released[p] = 1'b1;
    if (opcode_of(ops[outstanding[found]].word) == OP_LD) finish_load(outstanding[found], p);
    if (ops[outstanding[found]].released == 4'hF) begin
      ops[outstanding[found]].complete_edge = cycle;
      complete_op(found);
    end
  endfunction

  function automatic void set_fault(input int bit_index);
    if (!core_sync1 || top_reset || part_reset) return;
    fault_expected[bit_index] = 1'b1;
  endfunction

  // CORE RESET
  // Ops in flight are dropped without releases, and their destinations become undefined.
  function automatic void drop_ops();
    int warp, dest;
    foreach (outstanding[i]) begin
      warp = warp_of(ops[outstanding[i]].word);
      dest = dest_of(ops[outstanding[i]].word);
      if (dest >= 0)
        for (int t = 0; t < THREADS; t++) reg_defined[warp][dest][t] = 1'b0;
    end
    outstanding.delete();
    ops.delete();
    for (int w = 0; w < WARPS; w++) begin
      for (int r = 0; r < REGISTERS; r++) begin
        writers[w][r] = 0;
        readers[w][r] = 0;
        stores[w][r] = 0;
      end
    end
    for (int p = 0; p < PARTITIONS; p++) expected_requests[p].delete();
    // A fill still waiting in the fill buffer is lost.
    for (int row = 0; row < ROWS; row++) begin
      if (row_fill_edge[row] >= cycle - 16) begin
        const_defined[2 * row] = 1'b0;
        const_defined[2 * row + 1] = 1'b0;
      end
    end
    orphan_until = cycle + 1;
  endfunction

  // LOAD-STORE PORT ACCOUNTING
  function automatic int loads_in_flight(input int p);
    int count;
    count = 0;
    foreach (outstanding[i]) begin
      if (opcode_of(ops[outstanding[i]].word) == OP_LD && ops[outstanding[i]].sent[p] != 0
          && !ops[outstanding[i]].released[p] && !ops[outstanding[i]].lost[p]) count++;
    end
    return count;
  endfunction

  function automatic void receive_request(input int p, input bit link_now);
    beat_t beat;
    beat_t expected;
    beat.id = -1;
    beat.tag = last_sample.out_tag[p];
    beat.data = last_sample.out_data[p];
    beat.defined = 2'b11;
    if (cycle <= orphan_until || top_reset || part_reset) begin
      if (link_now) l1_requests[p].push_back(beat);
      return;
    end
    if (part_credits[p] == 0) error($sformatf("partition %0d sent request beat %03h without a credit", p, beat.tag));
    else part_credits[p]--;
    if (expected_requests[p].size() == 0) begin
      error($sformatf("partition %0d sent request beat %03h with no LD or ST waiting", p, beat.tag));
      return;
    end
    expected = expected_requests[p].pop_front();
    beat.id = expected.id;
    if (beat.tag != expected.tag)
      error($sformatf("partition %0d request tag %03h, expected %03h", p, beat.tag, expected.tag));
    checked_threads += int'(expected.defined[0]) + int'(expected.defined[1]);
    if (expected.defined[0] && beat.data[31:0] != expected.data[31:0])
      error($sformatf("partition %0d request %03h low thread %08h, expected %08h", p, beat.tag, beat.data[31:0], expected.data[31:0]));
    if (expected.defined[1] && beat.data[63:32] != expected.data[63:32])
      error($sformatf("partition %0d request %03h high thread %08h, expected %08h", p, beat.tag, beat.data[63:32], expected.data[63:32]));
    if (ops.exists(expected.id)) begin
      if (opcode_of(ops[expected.id].word) == OP_LD && ops[expected.id].sent[p] == 0 && loads_in_flight(p) >= MAX_LOADS)
        error($sformatf("partition %0d started a ninth load", p));
      ops[expected.id].sent[p] = ops[expected.id].sent[p] + 4'd1;
    end
    if (link_now) begin
      if (l1_requests[p].size() >= REQUEST_ENTRIES) error($sformatf("L1 %0d request buffer overrun", p));
      else l1_requests[p].push_back(beat);
    end
  endfunction

  function automatic int find_load(input int p, input logic [9:0] tag);
    foreach (outstanding[i]) begin
      if (opcode_of(ops[outstanding[i]].word) == OP_LD && ops[outstanding[i]].word[59:57] == tag[9:7]
          && ops[outstanding[i]].word[56:52] == tag[6:2] && !ops[outstanding[i]].released[p]
          && !ops[outstanding[i]].lost[p]) return outstanding[i];
    end
    return -1;
  endfunction

  function automatic void return_arrived(input int p, input bit up_at_edge);
    int id;
    int beat;
    if (!up_at_edge || cycle <= orphan_until || top_reset || part_reset) return;
    id = find_load(p, ls_in_tag[p]);
    beat = int'(ls_in_tag[p][1:0]);
    if (l1_sent_with_credit[p] && id >= 0 && !ops[id].taken[p][beat]) begin
      ops[id].taken[p][beat] = 1'b1;
    end else begin
      stray_count[p]++;
      set_fault(FAULT_STRAY + p);
    end
  endfunction

  // The neighbour went down while the partition was up.
  function automatic void link_lost(input int p);
    bit lost_any;
    int id;
    lost_any = 1'b0;
    if (expected_requests[p].size() != 0) begin
      id = expected_requests[p][0].id;
      if (ops.exists(id) && ops[id].sent[p] != 0) begin
        while (expected_requests[p].size() != 0 && expected_requests[p][0].id == id) void'(expected_requests[p].pop_front());
        ops[id].lost[p] = 1'b1;
        lost_any = 1'b1;
      end
    end
    foreach (outstanding[i]) begin
      id = outstanding[i];
      if (opcode_of(ops[id].word) == OP_LD && !ops[id].released[p] && !ops[id].lost[p]
          && ops[id].sent[p] == 4 && ops[id].taken[p] != 4'hF) begin
        ops[id].lost[p] = 1'b1;
        lost_any = 1'b1;
      end
    end
    if (lost_any) set_fault(FAULT_LOST + p);
  endfunction

  function automatic void account_port(input int p);
    bit up_at_edge, link_now;
    up_at_edge = last_sample.up[p];
    link_now = up_at_edge && ls_peer_up[p];
    if (last_sample.out_valid[p]) receive_request(p, link_now);
    if (ls_in_valid[p] && ls_peer_up[p]) return_arrived(p, up_at_edge);
    if (!link_now) begin
      if (link[p] && up_at_edge && !top_reset && !part_reset && cycle > orphan_until) link_lost(p);
      part_credits[p] = 0;
      l1_return_credits[p] = 0;
      l1_requests[p].delete();
      l1_returns[p].delete();
    end
    if (ls_out_credit[p] && link_now) part_credits[p]++;
    if (link_now && !link[p]) link_up_edge[p] = cycle;
    if (last_sample.in_credit[p]) begin
      if (link_now) begin
        l1_return_credits[p]++;
        return_grants[p]++;
        if (l1_return_credits[p] > RETURN_ENTRIES)
          error($sformatf("partition %0d granted more than %0d return credits", p, RETURN_ENTRIES));
      end else if (!link[p] && checks_on) begin
        error($sformatf("partition %0d granted a return credit while the link was down", p));
      end
    end
    link[p] = link_now;
  endfunction

  // FILLS
  function automatic void accept_fill();
    fill_t fill;
    fill = fill_queue.pop_front();
    if (checks_on && last_fill_edge == cycle - 1) error("fills accepted on two consecutive edges");
    last_fill_edge = cycle;
    last_progress = cycle;
    if (ctrl_model[2]) count_fills++;
    const_value[2 * fill.addr] = fill.data[31:0];
    const_value[2 * fill.addr + 1] = fill.data[63:32];
    const_defined[2 * fill.addr] = 1'b1;
    const_defined[2 * fill.addr + 1] = 1'b1;
    row_fill_edge[fill.addr] = cycle;
    if (int'(fill.addr) == watch_row) fill_edges.push_back(cycle);
  endfunction

  // AXI4-LITE MODEL
  function automatic bit mapped(input logic [11:0] addr);
    /* verilator no_inline_task */
    logic [11:0] offset;
    offset = {addr[11:2], 2'b00};
    return offset == ADDR_ID || offset == ADDR_CTRL || offset == ADDR_FAULT
        || (offset >= ADDR_CYCLES && offset <= ADDR_FILLS)
        || (offset >= ADDR_BANK_WAIT && offset <= ADDR_BANK_WAIT + 12'hC);
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strb);
    /* verilator no_inline_task */
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  function automatic void perform_write(input int id);
    logic [11:0] offset;
    logic [31:0] mask;
    offset = {axi_txns[id].addr[11:2], 2'b00};
    mask = strobe_mask(axi_txns[id].strb);
    if (!mapped(offset)) return;
    case (offset)
      ADDR_CTRL: begin
        ctrl_model = ((ctrl_model & ~mask) | (axi_txns[id].data & mask)) & 32'h7;
        ctrl_change_edge = cycle;
      end
      ADDR_FAULT: fault_expected = fault_expected & ~(axi_txns[id].data[8:0] & mask[8:0]);
      ADDR_CYCLES: if (axi_txns[id].strb != 0) cycle_count_base = cycle;
      ADDR_OPS: if (axi_txns[id].strb != 0) count_ops = 0;
      ADDR_FMAS: if (axi_txns[id].strb != 0) count_fmas = 0;
      ADDR_SHFLS: if (axi_txns[id].strb != 0) count_shfls = 0;
      ADDR_LDSTS: if (axi_txns[id].strb != 0) count_ldsts = 0;
      ADDR_FILLS: if (axi_txns[id].strb != 0) count_fills = 0;
      default: ;
    endcase
  endfunction

  function automatic void finish_read(input int id);
    logic [11:0] offset;
    offset = {axi_txns[id].addr[11:2], 2'b00};
    if (!mapped(offset)) begin
      if (axi_txns[id].resp != RESP_SLVERR) error($sformatf("read of unmapped offset %03h gave response %0d", offset, axi_txns[id].resp));
      if (axi_txns[id].rdata != 32'd0) error($sformatf("read of unmapped offset %03h gave data %08h", offset, axi_txns[id].rdata));
      return;
    end
    if (axi_txns[id].resp != RESP_OKAY) error($sformatf("read of %03h gave response %0d", offset, axi_txns[id].resp));
    if (offset == ADDR_ID && axi_txns[id].rdata != ID_VALUE) error($sformatf("ID read %08h", axi_txns[id].rdata));
    if (offset == ADDR_CTRL && axi_txns[id].rdata != axi_txns[id].model_value)
      error($sformatf("CTRL read %08h, expected %08h", axi_txns[id].rdata, axi_txns[id].model_value));
  endfunction

  function automatic void drop_axi();
    foreach (write_inflight[i]) axi_txns[write_inflight[i]].done = 1'b1;
    write_inflight.delete();
    foreach (read_inflight[i]) axi_txns[read_inflight[i]].done = 1'b1;
    read_inflight.delete();
    // A write with only one half in the held registers cannot complete.
    if (write_offer >= 0 && (write_address_done || write_data_done)) begin
      axi_txns[write_offer].done = 1'b1;
      write_offer = -1;
    end
  endfunction

  // Called at an edge of axi_clk, before the reset model takes the edge.
  function automatic void account_axi();
    int id;
    if (axi_awvalid && last_sample.awready) begin
      if (write_inflight.size() != 0) error("write address accepted before the previous response was taken");
      if (write_offer >= 0) begin
        axi_txns[write_offer].address_edge = cycle;
        write_address_done = 1'b1;
      end
    end
    if (axi_wvalid && last_sample.wready) begin
      if (write_inflight.size() != 0) error("write data accepted before the previous response was taken");
      if (write_offer >= 0) begin
        axi_txns[write_offer].data_edge = cycle;
        write_data_done = 1'b1;
      end
    end
    if (axi_arvalid && last_sample.arready) begin
      if (read_inflight.size() != 0) error("read address accepted while a read was pending");
      if (read_offer >= 0) begin
        axi_txns[read_offer].address_edge = cycle;
        read_inflight.push_back(read_offer);
        read_offer = -1;
        read_response_wait = axi_txns[read_inflight[$]].response_delay;
      end
    end
    // the read data is sampled at this edge
    foreach (read_inflight[i]) begin
      if (axi_txns[read_inflight[i]].address_edge == cycle - 2) axi_txns[read_inflight[i]].model_value = ctrl_model;
    end
    // writes performed at this edge
    foreach (write_inflight[i]) begin
      id = write_inflight[i];
      if (axi_txns[id].perform_edge == cycle && !axi_reset_before) perform_write(id);
    end
    if (last_sample.bvalid && axi_bready) begin
      if (write_inflight.size() == 0) begin
        error("write response with no write");
      end else begin
        id = write_inflight.pop_front();
        axi_txns[id].resp = last_sample.bresp;
        axi_txns[id].done = 1'b1;
        if (axi_txns[id].addr[11:2] != 10'd0) begin
          if (mapped(axi_txns[id].addr) && last_sample.bresp != RESP_OKAY)
            error($sformatf("write of %03h gave response %0d", axi_txns[id].addr, last_sample.bresp));
          if (!mapped(axi_txns[id].addr) && last_sample.bresp != RESP_SLVERR)
            error($sformatf("write of unmapped offset %03h gave response %0d", axi_txns[id].addr, last_sample.bresp));
        end
      end
    end
    if (last_sample.rvalid && axi_rready) begin
      if (read_inflight.size() == 0) begin
        error("read data with no read");
      end else begin
        id = read_inflight.pop_front();
        axi_txns[id].resp = last_sample.rresp;
        axi_txns[id].rdata = last_sample.rdata;
        axi_txns[id].done = 1'b1;
        finish_read(id);
      end
    end
    if (write_offer >= 0 && write_address_done && write_data_done) begin
      id = write_offer;
      axi_txns[id].perform_edge = (axi_txns[id].address_edge > axi_txns[id].data_edge
                                   ? axi_txns[id].address_edge : axi_txns[id].data_edge) + 2;
      write_inflight.push_back(id);
      write_offer = -1;
      write_response_wait = axi_txns[id].response_delay;
    end
  endfunction

  // RESET MODEL
  function automatic void update_core_reset();
    bit was_top;
    was_top = top_reset;
    part_sync = core_sync2;
    core_sync2 = core_sync1;
    core_sync1 = core_rst_n;
    top_reset = !core_sync2;
    part_reset = !part_sync;
    if (was_top && !top_reset) begin
      top_release_edge = cycle;
      fault_expected = '0;
      count_ops = 0;
      count_fmas = 0;
      count_shfls = 0;
      count_ldsts = 0;
      count_fills = 0;
      cycle_count_base = cycle;
    end
    if (part_reset) part_release_edge = cycle + 1;
  endfunction

  function automatic void update_axi_reset();
    bit was;
    was = axi_reset;
    axi_sync2 = axi_sync1;
    axi_sync1 = axi_rst_n;
    axi_reset = !axi_sync2;
    if (axi_reset_before) begin
      ctrl_model = CTRL_RESET;
      ctrl_change_edge = cycle;
    end
    if (axi_reset && !was) drop_axi();
  endfunction

  // EDGE ACCOUNTING
  function automatic void account_edge();
    bit axi_edge;
    bit was_top;
    axi_edge = last_sample.phase;
    was_top = top_reset;
    update_core_reset();
    if (op_valid && last_sample.op_ready) accept_op();
    if (fill_valid && last_sample.fill_ready) accept_fill();
    // Outputs are not judged until the power-up reset has acted.
    if (checks_on) begin
      for (int p = 0; p < PARTITIONS; p++)
        if (last_sample.rel_valid[p]) handle_release(p, last_sample.rel_tag[p]);
      for (int p = 0; p < PARTITIONS; p++) account_port(p);
    end
    if (top_reset && !was_top) drop_ops();
    if (axi_edge) begin
      axi_reset_before = axi_reset;
      account_axi();
      update_axi_reset();
    end
    if (!core_rst_n && !axi_rst_n) phase_check_resume = cycle + 12;
  endfunction

  function automatic void sample_outputs();
    now_sample.op_ready = op_ready;
    now_sample.fill_ready = fill_ready;
    now_sample.phase = clkdiv_phase;
    now_sample.rel_valid = rel_valid;
    now_sample.rel_tag = rel_tag;
    now_sample.out_valid = ls_out_valid;
    now_sample.out_tag = ls_out_tag;
    now_sample.out_data = ls_out_data;
    now_sample.in_credit = ls_in_credit;
    now_sample.up = ls_up;
    now_sample.awready = axi_awready;
    now_sample.wready = axi_wready;
    now_sample.bvalid = axi_bvalid;
    now_sample.bresp = axi_bresp;
    now_sample.arready = axi_arready;
    now_sample.rvalid = axi_rvalid;
    now_sample.rdata = axi_rdata;
    now_sample.rresp = axi_rresp;
  endfunction

  // PORT CHECKS
  function automatic void check_outputs();
    bit expect_bvalid, expect_rvalid;
    if (!checks_on) return;
    if (top_reset && (now_sample.op_ready || now_sample.fill_ready || now_sample.rel_valid != 4'd0))
      error($sformatf("core in reset: op_ready %0b fill_ready %0b releases %04b", now_sample.op_ready,
                      now_sample.fill_ready, now_sample.rel_valid));
    if (part_reset && (now_sample.out_valid != 4'd0 || now_sample.in_credit != 4'd0 || now_sample.up != 4'd0))
      error($sformatf("partitions in reset: out_valid %04b in_credit %04b up %04b", now_sample.out_valid,
                      now_sample.in_credit, now_sample.up));
    if (!part_reset && cycle > part_release_edge && now_sample.up != 4'hF)
      error($sformatf("ls_up %04b after the partitions left reset", now_sample.up));
    if (axi_reset && (now_sample.awready || now_sample.wready || now_sample.bvalid || now_sample.arready || now_sample.rvalid))
      error("AXI4-Lite block in reset with a ready or valid output high");
    if (!last_sample.phase && {now_sample.awready, now_sample.wready, now_sample.bvalid, now_sample.bresp, now_sample.arready,
                               now_sample.rvalid, now_sample.rdata, now_sample.rresp}
                           != {last_sample.awready, last_sample.wready, last_sample.bvalid, last_sample.bresp,
                               last_sample.arready, last_sample.rvalid, last_sample.rdata, last_sample.rresp})
      error("an AXI4-Lite output changed at a core edge that is no axi_clk edge");
    if (cycle >= phase_check_resume && now_sample.phase == last_sample.phase)
      error($sformatf("clkdiv_phase stayed %0b for two cycles", now_sample.phase));
    // With CTRL at its reset value and nothing offered, op_ready is high from
    // the core's first cycle out of reset.
    if (ready_after_reset && !top_reset && cycle <= top_release_edge + 16 && program_queue.size() == 0
        && ctrl_model[0] && !now_sample.op_ready) begin
      error($sformatf("op_ready low in the core's cycle %0d out of reset", cycle - top_release_edge + 1));
      ready_after_reset = 1'b0;
    end
    if (!top_reset && cycle > ctrl_change_edge + 8 && cycle > top_release_edge + 8) begin
      if (!ctrl_model[0] && now_sample.op_ready) error("op_ready high with CTRL.op_enable clear");
      if (!ctrl_model[1] && now_sample.fill_ready) error("fill_ready high with CTRL.fill_enable clear");
    end
    expect_bvalid = write_inflight.size() != 0 && cycle >= axi_txns[write_inflight[0]].perform_edge && !axi_reset;
    expect_rvalid = read_inflight.size() != 0 && cycle >= axi_txns[read_inflight[0]].address_edge + 2 && !axi_reset;
    if (now_sample.bvalid != expect_bvalid)
      error($sformatf("axi_bvalid %0b, expected %0b", now_sample.bvalid, expect_bvalid));
    if (now_sample.rvalid != expect_rvalid)
      error($sformatf("axi_rvalid %0b, expected %0b", now_sample.rvalid, expect_rvalid));
    if (last_sample.rvalid && !axi_rready && now_sample.rvalid && {now_sample.rdata, now_sample.rresp} != {last_sample.rdata, last_sample.rresp})
      error("read data changed before it was taken");
    if (last_sample.bvalid && !axi_bready && now_sample.bvalid && now_sample.bresp != last_sample.bresp)
      error("write response changed before it was taken");
    // Every op goes to all four partitions in one cycle and the shuffle
    // returns reach them together, so copies of one block driven alike must
    // release and request alike.
    if (lockstep_on && !top_reset && !part_reset) begin
      for (int p = 1; p < PARTITIONS; p++) begin
        if (now_sample.rel_valid[p] != now_sample.rel_valid[0]
            || (now_sample.rel_valid[p] && now_sample.rel_tag[p] != now_sample.rel_tag[0]))
          error($sformatf("partition %0d release %0b/%02h differs from partition 0's %0b/%02h", p, now_sample.rel_valid[p],
                          now_sample.rel_tag[p], now_sample.rel_valid[0], now_sample.rel_tag[0]));
        if (now_sample.out_valid[p] != now_sample.out_valid[0]
            || (now_sample.out_valid[p] && now_sample.out_tag[p] != now_sample.out_tag[0]))
          error($sformatf("partition %0d request %0b/%03h differs from partition 0's %0b/%03h", p, now_sample.out_valid[p],
                          now_sample.out_tag[p], now_sample.out_valid[0], now_sample.out_tag[0]));
      end
    end
    if (cycle > watchdog_limit) begin
      error($sformatf("watchdog: run longer than %0d cycles", watchdog_limit));
      $finish;
    end
    if (outstanding.size() != 0 && cycle > last_progress + 3000) begin
      error("no release for 3000 cycles with ops outstanding");
      last_progress = cycle;
    end
  endfunction

  // DRIVERS
  function automatic bit eligible(input op_t o);
    logic [31:0] sources;
    int          warp, dest;
    if (!front_end_on) return 1'b0;
    if (o.not_before > cycle + 1) return 1'b0;
    if (o.edge_parity >= 0 && int'(now_sample.phase) != o.edge_parity) return 1'b0;
    if (pace_on && cycle + 1 < last_accept_edge + pace_cycles) return 1'b0;
    warp = warp_of(o.word);
    sources = source_mask(o.word);
    for (int r = 0; r < REGISTERS; r++)
      if (sources[r] && writers[warp][r] != 0) return 1'b0;
    dest = dest_of(o.word);
    if (dest >= 0 && (writers[warp][dest] != 0 || readers[warp][dest] != 0)) return 1'b0;
    // Two stores of one register would give two releases of one tag.
    if (opcode_of(o.word) == OP_ST && stores[warp][rb_of(o.word)] != 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void drive_ops();
    op_valid = 1'b0;
    if (program_queue.size() != 0 && eligible(program_queue[0])) begin
      op_valid = 1'b1;
      op_data = program_queue[0].word;
    end else begin
      op_data = {$urandom, $urandom};
    end
  endfunction

  function automatic void drive_fills();
    fill_valid = 1'b0;
    if (fill_queue.size() != 0 && fill_queue[0].not_before <= cycle + 1) begin
      fill_valid = 1'b1;
      fill_addr = fill_queue[0].addr;
      fill_data = fill_queue[0].data;
    end
  endfunction

  function automatic logic [63:0] return_data(input int id, input int p, input int beat);
    if (!ops.exists(id)) return {$urandom, $urandom};
    return {ops[id].load_value[thread_at(p, beat, 1)], ops[id].load_value[thread_at(p, beat, 0)]};
  endfunction

  function automatic void drive_neighbour(input int p);
    bit    link_next;
    int    index;
    beat_t beat;
    ls_out_credit[p] = 1'b0;
    ls_in_valid[p] = 1'b0;
    ls_in_tag[p] = 10'($urandom);
    ls_in_data[p] = {$urandom, $urandom};
    l1_sent_with_credit[p] = 1'b0;
    ls_peer_up[p] = l1_up[p];
    link_next = l1_up[p] && now_sample.up[p];
    if (l1_stray_at_link_up[p] && !link[p] && link_next) begin
      l1_stray_at_link_up[p] = 1'b0;
      ls_in_valid[p] = 1'b1;
      ls_in_tag[p] = l1_strays[p].size() != 0 ? l1_strays[p].pop_front() : 10'h3FF;
      return;
    end
    if (!link[p] || !link_next) return;
    if (!l1_hold[p] && l1_requests[p].size() != 0 && $urandom_range(99) >= l1_stall_percent[p]) begin
      beat = l1_requests[p].pop_front();
      if (beat.tag[11:10] == KIND_LOAD && beat.id >= 0) l1_returns[p].push_back(beat);
    end
    if (part_credits[p] + l1_requests[p].size() < REQUEST_ENTRIES && l1_credit_budget[p] != 0) begin
      ls_out_credit[p] = 1'b1;
      if (l1_credit_budget[p] > 0) l1_credit_budget[p]--;
    end
    // Beats that break the credit rule. The first comes in the cycle after
    // link-up, before any credit. The second copies the next return beat with
    // its data inverted, in the cycle of a credit pulse that the neighbour
    // counts only at the edge that samples the beat.
    if (l1_stray_after_link_up[p] && link_up_edge[p] == cycle) begin
      l1_stray_after_link_up[p] = 1'b0;
      ls_in_valid[p] = 1'b1;
      ls_in_tag[p] = {3'd6, 5'd31, 2'd1};
      return;
    end
    if (l1_beat_on_credit[p] && l1_return_credits[p] == 0 && now_sample.in_credit[p] && l1_returns[p].size() != 0) begin
      l1_beat_on_credit[p] = 1'b0;
      beat = l1_returns[p][0];
      ls_in_valid[p] = 1'b1;
      ls_in_tag[p] = beat.tag[9:0];
      ls_in_data[p] = ~return_data(beat.id, p, int'(beat.tag[1:0]));
      return;
    end
    if (l1_stray_stream[p] || (l1_strays[p].size() != 0 && l1_return_credits[p] > 0)) begin
      ls_in_valid[p] = 1'b1;
      ls_in_tag[p] = l1_strays[p].size() != 0 ? l1_strays[p].pop_front() : 10'h3FF;
      if (l1_return_credits[p] > 0) begin
        l1_return_credits[p]--;
        l1_sent_with_credit[p] = 1'b1;
      end
    end else if (l1_returns[p].size() != 0 && l1_return_credits[p] > 0 && l1_return_budget[p] != 0
                 && $urandom_range(99) >= l1_return_stall_percent[p]) begin
      index = l1_reorder[p] ? int'($urandom_range(l1_returns[p].size() - 1)) : 0;
      beat = l1_returns[p][index];
      l1_returns[p].delete(index);
      ls_in_valid[p] = 1'b1;
      ls_in_tag[p] = beat.tag[9:0];
      ls_in_data[p] = return_data(beat.id, p, int'(beat.tag[1:0]));
      l1_return_credits[p]--;
      l1_sent_with_credit[p] = 1'b1;
      if (l1_return_budget[p] > 0) l1_return_budget[p]--;
    end
  endfunction

  function automatic void start_write();
    int id;
    id = axi_write_queue.pop_front();
    write_offer = id;
    write_address_done = 1'b0;
    write_data_done = 1'b0;
    write_address_wait = axi_txns[id].address_delay;
    write_data_wait = axi_txns[id].data_delay;
  endfunction

  function automatic bit read_may_start(input int id);
    int after;
    after = axi_txns[id].after_write;
    if (after < 0) return read_inflight.size() == 0 || axi_early_offer;
    return axi_txns[after].address_edge >= 0 && axi_txns[after].data_edge >= 0;
  endfunction

  // AXI inputs change only after an edge of axi_clk.
  function automatic void drive_axi();
    int id;
    if (write_offer < 0 && axi_write_queue.size() != 0 && (write_inflight.size() == 0 || axi_early_offer)) start_write();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_awaddr = 12'($urandom);
    axi_wdata = $urandom;
    axi_wstrb = 4'($urandom);
    if (write_offer >= 0) begin
      if (!write_address_done) begin
        if (write_address_wait > 0) write_address_wait--;
        else begin
          axi_awvalid = 1'b1;
          axi_awaddr = axi_txns[write_offer].addr;
        end
      end
      if (!write_data_done) begin
        if (write_data_wait > 0) write_data_wait--;
        else begin
          axi_wvalid = 1'b1;
          axi_wdata = axi_txns[write_offer].data;
          axi_wstrb = axi_txns[write_offer].strb;
        end
      end
    end
    axi_bready = 1'b0;
    if (write_inflight.size() != 0) begin
      if (write_response_wait > 0) write_response_wait--;
      else axi_bready = 1'b1;
    end
    if (axi_background && axi_read_queue.size() == 0 && read_offer < 0 && $urandom_range(7) == 0) begin
      id = new_txn(1'b0, 12'(4 * $urandom_range(1)), 32'd0, 4'd0);
      axi_txns[id].address_delay = $urandom_range(2);
      axi_txns[id].response_delay = $urandom_range(2);
      axi_read_queue.push_back(id);
    end
    if (read_offer < 0 && axi_read_queue.size() != 0 && read_may_start(axi_read_queue[0])) begin
      read_offer = axi_read_queue.pop_front();
      read_address_wait = axi_txns[read_offer].address_delay;
    end
    axi_arvalid = 1'b0;
    axi_araddr = 12'($urandom);
    if (read_offer >= 0) begin
      if (read_address_wait > 0) read_address_wait--;
      else begin
        axi_arvalid = 1'b1;
        axi_araddr = axi_txns[read_offer].addr;
      end
    end
    axi_rready = 1'b0;
    if (read_inflight.size() != 0) begin
      if (read_response_wait == 0) axi_rready = 1'b1;
      else if (cycle >= axi_txns[read_inflight[0]].address_edge + 2) read_response_wait--;
    end
  endfunction

  function automatic int new_txn(input bit write, input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    axi_txn_t txn;
    int       id;
    id = axi_next_id;
    axi_next_id++;
    txn.write = write;
    txn.addr = addr;
    txn.data = data;
    txn.strb = strb;
    txn.address_delay = 0;
    txn.data_delay = 0;
    txn.response_delay = 0;
    txn.after_write = -1;
    txn.done = 1'b0;
    txn.resp = '0;
    txn.rdata = '0;
    txn.model_value = '0;
    txn.address_edge = -1;
    txn.data_edge = -1;
    txn.perform_edge = -1;
    axi_txns[id] = txn;
    return id;
  endfunction

  // CYCLE PROCESS
  // Inputs change and outputs are sampled at the falling edge; the transfers of
  // rising edge k are accounted at the falling edge that follows it.
  always @(negedge core_clk) begin
    cycle++;
    account_edge();
    sample_outputs();
    check_outputs();
    drive_ops();
    drive_fills();
    for (int p = 0; p < PARTITIONS; p++) drive_neighbour(p);
    if (last_sample.phase) drive_axi();
    last_sample = now_sample;
    ->cycle_done;
  end

  // TEST STEPS
  task automatic wait_cycles(input int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic issue(input op_t o);
    o.id = next_id;
    next_id++;
    program_queue.push_back(o);
  endtask

  task automatic load(input int warp, input int rd, input logic [31:0][31:0] values);
    issue(make_load(warp, rd, rd, values));
  endtask

  task automatic store(input int warp, input int rb);
    issue(make_store(warp, int'($urandom_range(REGISTERS - 1)), rb));
  endtask

  task automatic fill(input logic [8:0] addr, input logic [63:0] data, input int not_before);
    fill_t f;
    f.addr = addr;
    f.data = data;
    f.not_before = not_before;
    fill_queue.push_back(f);
  endtask

  task automatic fill_constant(input int index, input logic [31:0] value);
    logic [63:0] data;
    data = {$urandom, $urandom};
    if (index % 2 == 0) data[31:0] = value;
    else data[63:32] = value;
    fill(9'(index / 2), data, 0);
  endtask

  function automatic bit ports_idle();
    if (program_queue.size() != 0 || outstanding.size() != 0 || fill_queue.size() != 0) return 1'b0;
    for (int p = 0; p < PARTITIONS; p++)
      if (expected_requests[p].size() != 0 || l1_returns[p].size() != 0 || l1_requests[p].size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic drain(input int limit);
    int start;
    start = cycle;
    while (!ports_idle()) begin
      if (cycle > start + limit) begin
        error($sformatf("not idle after %0d cycles: %0d queued, %0d outstanding, %0d fills", limit,
                        program_queue.size(), outstanding.size(), fill_queue.size()));
        foreach (outstanding[i])
          $display("  outstanding op %016h released %04b", ops[outstanding[i]].word, ops[outstanding[i]].released);
        for (int p = 0; p < PARTITIONS; p++)
          $display("  partition %0d: %0d request beats expected, L1 %0d requests %0d returns, credits %0d/%0d",
                   p, expected_requests[p].size(), l1_requests[p].size(), l1_returns[p].size(),
                   part_credits[p], l1_return_credits[p]);
        return;
      end
      @(cycle_done);
    end
    wait_cycles(4);
  endtask

  task automatic wait_fills();
    int start;
    start = cycle;
    while (fill_queue.size() != 0) begin
      if (cycle > start + 5000) begin
        error("fills not accepted");
        return;
      end
      @(cycle_done);
    end
  endtask

  task automatic axi_wait(input int id);
    int start;
    start = cycle;
    while (!axi_txns[id].done) begin
      if (cycle > start + 400) begin
        error($sformatf("AXI4-Lite transfer to %03h not answered", axi_txns[id].addr));
        axi_txns[id].done = 1'b1;
        return;
      end
      @(cycle_done);
    end
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int id;
    id = new_txn(1'b0, addr, 32'd0, 4'd0);
    axi_txns[id].address_delay = $urandom_range(1);
    axi_txns[id].response_delay = $urandom_range(2);
    axi_read_queue.push_back(id);
    axi_wait(id);
    data = axi_txns[id].rdata;
    resp = axi_txns[id].resp;
    axi_txns.delete(id);
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    int id;
    id = new_txn(1'b1, addr, data, strb);
    axi_txns[id].address_delay = $urandom_range(2);
    axi_txns[id].data_delay = $urandom_range(2);
    axi_txns[id].response_delay = $urandom_range(2);
    axi_write_queue.push_back(id);
    axi_wait(id);
    resp = axi_txns[id].resp;
    axi_txns.delete(id);
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    if (data != expected) error($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, data, expected));
  endtask

  // A write, with a read of a second offset accepted at the edge that performs the write.
  task automatic write_then_read(input logic [11:0] write_addr, input logic [31:0] data, input logic [3:0] strb,
                                 input logic [11:0] read_addr, output logic [31:0] read_data,
                                 output int perform_edge, output int read_edge);
    int write_id, read_id;
    write_id = new_txn(1'b1, write_addr, data, strb);
    read_id = new_txn(1'b0, read_addr, 32'd0, 4'd0);
    axi_txns[write_id].address_delay = $urandom_range(1);
    axi_txns[write_id].data_delay = $urandom_range(1);
    axi_txns[read_id].after_write = write_id;
    axi_write_queue.push_back(write_id);
    axi_read_queue.push_back(read_id);
    axi_wait(write_id);
    axi_wait(read_id);
    read_data = axi_txns[read_id].rdata;
    perform_edge = axi_txns[write_id].perform_edge;
    read_edge = axi_txns[read_id].address_edge;
    if (read_edge != perform_edge)
      error($sformatf("read accepted at edge %0d, not with the write at %0d", read_edge, perform_edge));
    axi_txns.delete(write_id);
    axi_txns.delete(read_id);
  endtask

  task automatic check_fault(input string what);
    expect_register(ADDR_FAULT, {23'd0, fault_expected}, what);
  endtask

  task automatic check_counters(input string what);
    expect_register(ADDR_OPS, count_ops, what);
    expect_register(ADDR_FMAS, count_fmas, what);
    expect_register(ADDR_SHFLS, count_shfls, what);
    expect_register(ADDR_LDSTS, count_ldsts, what);
    expect_register(ADDR_FILLS, count_fills, what);
  endtask

  // The partitions see the same ops in the same cycles, so with their
  // neighbours driven alike their bank waits must count alike.
  task automatic check_bank_waits(input string what, input bit nonzero);
    logic [31:0] data, first_count;
    logic [1:0]  resp;
    for (int p = 0; p < PARTITIONS; p++) begin
      axi_read(ADDR_BANK_WAIT + 12'(4 * p), data, resp);
      $display("%s: BANK_WAIT%0d %0d %s", test_name, p, data, what);
      if (p == 0) first_count = data;
      else if (data != first_count) error($sformatf("BANK_WAIT%0d %0d, BANK_WAIT0 %0d %s", p, data, first_count, what));
      if (nonzero && data == 32'd0) error($sformatf("BANK_WAIT%0d stayed 0 %s", p, what));
    end
  endtask

  task automatic clear_counters();
    write_register(ADDR_OPS, 32'd0);
    write_register(ADDR_FMAS, 32'd0);
    write_register(ADDR_SHFLS, 32'd0);
    write_register(ADDR_LDSTS, 32'd0);
    write_register(ADDR_FILLS, 32'd0);
    wait_cycles(8);
  endtask

  task automatic check_return_credits(input string what);
    wait_cycles(24);
    for (int p = 0; p < PARTITIONS; p++)
      if (link[p] && l1_return_credits[p] != RETURN_ENTRIES && l1_returns[p].size() == 0)
        error($sformatf("%s: L1 %0d holds %0d return credits with the partition idle", what, p, l1_return_credits[p]));
  endtask

  task automatic core_reset(input int length);
    core_rst_n = 1'b0;
    wait_cycles(length);
    core_rst_n = 1'b1;
  endtask

  task automatic axi_reset_pulse(input int length);
    axi_rst_n = 1'b0;
    wait_cycles(length);
    axi_rst_n = 1'b1;
  endtask

  task automatic wait_links();
    int start;
    start = cycle;
    while (!(link[0] && link[1] && link[2] && link[3])) begin
      if (cycle > start + 200) begin
        error("load-store links did not come up");
        return;
      end
      @(cycle_done);
    end
  endtask

  task automatic neighbour_reset(input int p, input int length);
    l1_up[p] = 1'b0;
    wait_cycles(length);
    l1_up[p] = 1'b1;
  endtask

  task automatic set_neighbours(input int stall, input int return_stall, input bit reorder);
    for (int p = 0; p < PARTITIONS; p++) begin
      l1_stall_percent[p] = stall;
      l1_return_stall_percent[p] = return_stall;
      l1_reorder[p] = reorder;
    end
  endtask

  // RANDOM TRAFFIC
  bit traffic_on;
  bit traffic_reserved;
  int traffic_constants [$];

  function automatic op_t random_op();
    int          warp, kind, rd, ra, rb, rc, index;
    logic [1:0]  const_sel;
    logic [3:0]  opcode;
    warp = $urandom_range(WARPS - 1);
    rd = $urandom_range(15);
    ra = $urandom_range(15);
    rb = $urandom_range(15);
    rc = $urandom_range(15);
    kind = $urandom_range(99);
    if (traffic_reserved && kind < 3) return make_reserved($urandom_range(1) ? 4'd0 : 4'(7 + $urandom_range(8)));
    if (kind < 30) return make_load(warp, rd, ra, $urandom_range(3) == 0 ? random_values() : small_values(-40, 40));
    if (kind < 55) return make_store(warp, ra, rb);
    if (kind < 80) begin
      opcode = 4'(1 + $urandom_range(2));
      const_sel = $urandom_range(3) == 0 ? 2'($urandom) : 2'b00;
      index = traffic_constants.size() != 0 ? traffic_constants[$urandom_range(traffic_constants.size() - 1)] : 0;
      return make_fma(opcode, warp, rd, ra, rb, rc, const_sel, index, 1'($urandom), 1'($urandom));
    end
    return make_shfl(warp, rd, ra, 3'($urandom), 5'($urandom), 5'($urandom));
  endfunction

  task automatic traffic_process();
    forever begin
      @(cycle_done);
      if (traffic_on && program_queue.size() < 3) issue(random_op());
      if (traffic_on && fill_queue.size() == 0 && traffic_constants.size() != 0 && $urandom_range(15) == 0)
        fill_constant(traffic_constants[$urandom_range(traffic_constants.size() - 1)], small_float($urandom_range(20) - 10));
    end
  endtask

  task automatic prepare_traffic();
    for (int i = 0; i < 8; i++) begin
      traffic_constants.push_back($urandom_range(CONSTANTS - 1));
      fill_constant(traffic_constants[i], small_float($urandom_range(16) - 8));
    end
    for (int w = 0; w < WARPS; w++)
      for (int r = 0; r < 16; r += 3) load(w, r, small_values(-20, 20));
  endtask

  // RUN: FMA
  task automatic test_fma();
    logic [131:0] line;
    logic [3:0]   opcode;
    logic         neg_product, neg_addend;
    int           warp, base, k_b, k_c, index_b, index_c;
    logic [31:0]  constant_b, constant_c;
    logic [31:0][31:0] a, b, c, expected;
    op_t          o;

    for (int g = 0; g < 128; g++) begin
      k_b = (7 * g) % 32;
      k_c = (13 * g + 5) % 32;
      fill_constant(6 * g, fma_vectors[32 * g + k_b][95:64]);
      fill_constant(6 * g + 3, fma_vectors[32 * g + k_c][63:32]);
    end
    wait_fills();

    for (int g = 0; g < 128; g++) begin
      line = fma_vectors[32 * g];
      opcode = {2'b00, line[131:130]};
      neg_product = line[129];
      neg_addend = line[128];
      for (int t = 0; t < THREADS; t++) begin
        a[t] = fma_vectors[32 * g + t][127:96];
        b[t] = fma_vectors[32 * g + t][95:64];
        c[t] = fma_vectors[32 * g + t][63:32];
        expected[t] = fma_vectors[32 * g + t][31:0];
        if (fma_vectors[32 * g + t][131:128] != line[131:128]) error($sformatf("vector group %0d mixes forms or flags", g));
      end
      warp = g % WARPS;
      base = 8 * ((g / WARPS) % 3);
      index_b = 6 * g;
      index_c = 6 * g + 3;
      constant_b = b[(7 * g) % 32];
      constant_c = c[(13 * g + 5) % 32];
      load(warp, base, a);
      load(warp, base + 1, b);
      load(warp, base + 2, c);

      // registers only
      o = make_fma(opcode, warp, base + 3, base, base + 1, base + 2, 2'b00, $urandom_range(CONSTANTS - 1), neg_product, neg_addend);
      o.has_expect = 1'b1;
      o.expect_value = expected;
      o.expect_defined = '1;
      issue(o);
      store(warp, base + 3);

      // constant multiplicand; checked where a thread's own b equals it
      if (opcode != OP_FADD) begin
        o = make_fma(opcode, warp, base + 4, base, base + 1, base + 2,
                     (opcode == OP_FMUL && g % 2 == 1) ? 2'b11 : 2'b01, index_b, neg_product, neg_addend);
        o.has_expect = 1'b1;
        o.expect_value = expected;
        for (int t = 0; t < THREADS; t++) o.expect_defined[t] = (b[t] == constant_b);
        issue(o);
        store(warp, base + 4);
      end

      // constant addend
      if (opcode != OP_FMUL) begin
        o = make_fma(opcode, warp, base + 5, base, base + 1, base + 2,
                     (opcode == OP_FADD && g % 2 == 1) ? 2'b11 : 2'b10, index_c, neg_product, neg_addend);
        o.has_expect = 1'b1;
        o.expect_value = expected;
        for (int t = 0; t < THREADS; t++) o.expect_defined[t] = (c[t] == constant_c);
        issue(o);
        store(warp, base + 5);
      end
    end
    drain(20000);

    // integer operands, both constant selects, every form
    for (int i = 0; i < 8; i++) fill_constant(900 + i, small_float(int'($urandom_range(14)) - 7));
    wait_fills();
    for (int w = 0; w < WARPS; w++) begin
      load(w, 24, small_values(-60, 60));
      load(w, 25, small_values(-60, 60));
      load(w, 26, small_values(-300, 300));
    end
    for (int i = 0; i < 48; i++) begin
      warp = i % WARPS;
      o = make_fma(4'(1 + i % 3), warp, 27 + (i / 8) % 5, 24, 25, 26, 2'(i / 3), 900 + (i % 8), 1'($urandom), 1'($urandom));
      issue(o);
      store(warp, 27 + (i / 8) % 5);
    end
    drain(8000);
  endtask

  // RUN: SHUFFLE
  task automatic test_shuffle();
    logic [175:0] entry;
    op_t          o;
    int           warp, rd, source;
    int           sources [4] = '{0, 5, 10, 15};
    logic [31:0][31:0] values;

    for (int w = 0; w < WARPS; w++) begin
      foreach (sources[i]) begin
        for (int t = 0; t < THREADS; t++) values[t] = {4'hA, 4'(i), 4'(w), 5'(t), 15'($urandom)};
        load(w, sources[i], values);
      end
    end
    for (int i = 0; i < shuffle_case_count; i++) begin
      entry = shuffle_cases[i];
      warp = i % WARPS;
      source = sources[(i / WARPS) % 4];
      rd = 16 + (i / 32) % 16;
      o = make_shfl(warp, rd, source, entry[172:170], entry[169:165], entry[164:160]);
      o.has_table = 1'b1;
      for (int t = 0; t < THREADS; t++) o.table_source[t] = entry[159 - 5 * t -: 5];
      issue(o);
      store(warp, rd);
    end
    drain(20000);

    // every derivative pattern, and destinations in every bank
    for (int mode = 4; mode < 6; mode++) begin
      for (int b = 0; b < 4; b++) begin
        for (int w = 0; w < WARPS; w++) begin
          rd = 24 + 4 * (mode - 4) + b;
          issue(make_shfl(w, rd, sources[w % 4], 3'(mode), 5'(b), 5'($urandom)));
          store(w, rd);
        end
      end
    end
    drain(8000);

    // derivatives of integer pixels through SHFL and FADD
    for (int w = 0; w < WARPS; w++) begin
      for (int t = 0; t < THREADS; t++) values[t] = small_float((t * t * 3 + 7 * w) % 101 - 50);
      load(w, 20, values);
      for (int axis = 0; axis < 2; axis++) begin
        for (int fine = 0; fine < 2; fine++) begin
          issue(make_shfl(w, 21, 20, fine ? MODE_FINE : MODE_COARSE, 5'({1'b1, 1'(axis)}), 5'($urandom)));
          issue(make_shfl(w, 22, 20, fine ? MODE_FINE : MODE_COARSE, 5'({1'b0, 1'(axis)}), 5'($urandom)));
          issue(make_fma(OP_FADD, w, 23, 21, $urandom_range(31), 22, 2'b00, 0, 1'b0, 1'b1));
          store(w, 23);
          store(w, 21);
        end
      end
    end
    drain(8000);

    // shuffles among FMAs, loads and stores, each kind writing its own
    // bank, so that releases of every kind meet in one cycle
    for (int w = 0; w < WARPS; w++) begin
      load(w, 2, small_values(-30, 30));
      load(w, 3, small_values(-30, 30));
    end
    drain(3000);
    for (int i = 0; i < 400; i++) begin
      op_t o;
      warp = $urandom_range(WARPS - 1);
      case ($urandom_range(3))
        0: o = make_shfl(warp, 1 + 4 * $urandom_range(1, 7), sources[$urandom_range(3)], 3'($urandom_range(5)),
                         5'($urandom), 5'($urandom));
        1: o = make_load(warp, 2 + 4 * $urandom_range(1, 7), 2, small_values(-30, 30));
        2: o = make_fma(OP_FFMA, warp, 3 + 4 * $urandom_range(1, 7), 2, 3, 2, 2'b00, 0, 1'($urandom), 1'($urandom));
        default: o = make_store(warp, 3, 4 * $urandom_range(1, 7));
      endcase
      o.not_before = cycle + $urandom_range(4);
      issue(o);
      while (program_queue.size() > 1) @(cycle_done);
    end
    drain(8000);

    // releases of all four kinds together, right after a shuffle release
    // SHFL r17 and FMUL r9 write bank 1 in turns, so the shuffle ends one
    // cycle ahead. The store's last read and the load's last write fall in
    // that cycle, and SHFL r22 writes bank 2 right behind. The held load beat
    // is let go one edge later in each trial, so that one trial meets the
    // cycle. The partitions must still release alike.
    for (int delay = 44; delay <= 60; delay++) begin
      op_t trial [7];
      int  start;
      start = cycle;
      trial[0] = make_fma(OP_FMUL, 0, 17, 2, 3, 0, 2'b00, 0, 1'b0, 1'b0);   // last access to bank 1
      trial[1] = make_load(1, 7, 0, small_values(-9, 9));
      trial[2] = make_shfl(4, 14, 0, MODE_XOR, 5'd1, 5'd31);
      trial[3] = make_shfl(5, 17, 0, MODE_XOR, 5'd1, 5'd31);
      trial[4] = make_fma(OP_FMUL, 3, 9, 2, 3, 3, 2'b00, 0, 1'b0, 1'b0);
      trial[5] = make_shfl(6, 22, 3, MODE_XOR, 5'd1, 5'd31);
      trial[6] = make_store(2, 0, 0);
      for (int p = 0; p < PARTITIONS; p++) l1_return_budget[p] = 3;
      foreach (trial[i]) begin
        if (i >= 2) trial[i].not_before = start + 30;
        issue(trial[i]);
      end
      wait_cycles(delay);
      for (int p = 0; p < PARTITIONS; p++) l1_return_budget[p] = -1;
      drain(2000);
    end
  endtask

  // RUN: LOADS AND STORES
  task automatic test_ldst();
    int start;
    prepare_traffic();
    drain(3000);
    set_neighbours(30, 30, 1'b1);
    traffic_reserved = 1'b1;
    traffic_on = 1'b1;
    for (int round = 0; round < 12; round++) begin
      wait_cycles(120 + $urandom_range(120));
      // hold back request credits of some neighbours for a while
      for (int p = 0; p < PARTITIONS; p++) if ($urandom_range(1)) l1_credit_budget[p] = 0;
      wait_cycles(40 + $urandom_range(80));
      for (int p = 0; p < PARTITIONS; p++) l1_credit_budget[p] = -1;
      // stall returns
      for (int p = 0; p < PARTITIONS; p++) if ($urandom_range(1)) l1_return_budget[p] = 0;
      wait_cycles(40 + $urandom_range(80));
      for (int p = 0; p < PARTITIONS; p++) l1_return_budget[p] = -1;
      set_neighbours($urandom_range(70), $urandom_range(70), $urandom_range(1));
    end
    traffic_on = 1'b0;
    traffic_reserved = 1'b0;
    drain(6000);
    check_return_credits("after mixed traffic");

    // at most eight loads outstanding per partition
    for (int p = 0; p < PARTITIONS; p++) l1_return_budget[p] = 0;
    set_neighbours(0, 0, 1'b0);
    for (int i = 0; i < 12; i++) load(i % WARPS, 16 + i, small_values(-9, 9));
    start = cycle;
    wait_cycles(150);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (loads_in_flight(p) != MAX_LOADS)
        error($sformatf("partition %0d has %0d loads in flight with returns held, expected %0d", p, loads_in_flight(p), MAX_LOADS));
      l1_return_budget[p] = -1;
    end
    for (int i = 0; i < 12; i++) store(i % WARPS, 16 + i);
    drain(4000);
    check_return_credits("after held returns");

    // a store held by credits keeps its data until its release
    load(0, 5, small_values(-9, 9));
    drain(2000);
    for (int p = 0; p < PARTITIONS; p++) l1_credit_budget[p] = 0;
    // three stores of eight beats use up every credit a neighbor can grant
    for (int i = 0; i < 3; i++) store(1, 16 + i);
    store(0, 5);
    issue(make_fma(OP_FFMA, 0, 5, 0, 1, 2, 2'b00, 0, 1'b0, 1'b0));
    wait_cycles(80);
    for (int p = 0; p < PARTITIONS; p++) l1_credit_budget[p] = -1;
    drain(3000);
  endtask

  // RUN: CONSTANTS
  // One trial: a fill to a row near an FADD reading constant index, at edge offset fill_offset from the op.
  task automatic const_trial(input int index, input int fill_row, input int fill_offset, input int warp, input int rd,
                             input logic [1:0] sel, output int achieved);
    int  start;
    op_t o;
    start = cycle + 6;
    fill(9'(fill_row), {small_float(int'($urandom_range(200)) - 100), small_float(int'($urandom_range(200)) - 100)},
         start + fill_offset);
    o = make_fma(sel == 2'b10 ? OP_FADD : (sel == 2'b01 ? OP_FMUL : OP_FFMA), warp, rd, 0, 1, 2, sel, index,
                 1'($urandom), 1'($urandom));
    o.not_before = start;
    watch_id = next_id;
    issue(o);
    store(warp, rd);
    while (fill_queue.size() != 0 || watch_accept_edge < start) begin
      if (cycle > start + 400) break;
      @(cycle_done);
    end
    achieved = row_fill_edge[fill_row] - watch_accept_edge;
  endtask

  task automatic test_const();
    int index, row, other_row, other_bank, warp, rd, offset, trial, achieved;
    logic [1:0] sel;
    op_t o;

    for (int w = 0; w < WARPS; w++) begin
      load(w, 0, small_values(-100, 100));
      load(w, 1, small_values(-30, 30));
      load(w, 2, small_values(-100, 100));
    end
    for (int r = 0; r < ROWS; r += 17) fill(9'(r), {small_float(r % 50), small_float(-(r % 37))}, 0);
    drain(4000);

    // directed offsets, idle pipeline
    trial = 0;
    for (int target = 0; target < 3; target++) begin
      for (offset = -2; offset <= 2; offset++) begin
        for (int half = 0; half < 2; half++) begin
          index = 2 * (17 * (1 + trial % 20)) + half;
          row = index / 2;
          other_row = row ^ 9'h011;
          other_bank = row ^ 9'h100;
          warp = trial % WARPS;
          rd = 3 + (trial / WARPS) % 28;
          sel = 2'(1 + trial % 3);
          const_trial(index, target == 0 ? row : (target == 1 ? other_row : other_bank), offset, warp, rd, sel, achieved);
          if (achieved != offset)
            error($sformatf("constant trial placed its fill at offset %0d from the op, intended %0d", achieved, offset));
          drain(400);
          trial++;
        end
      end
    end

    // ops held behind a busy fan-out while fills to their row keep coming;
    // ops that read bank 0 three times fill the partitions
    for (int round = 0; round < 8; round++) begin
      int earlier, later;
      row = 17 * (1 + round);
      index = 2 * row + (round & 1);
      warp = round % WARPS;
      for (int i = 0; i < 4 + round; i++)
        issue(make_fma(OP_FFMA, i % WARPS, 13 + 4 * ((i / WARPS) % 2), 0, 4, 8, 2'b00, 0, 1'b0, 1'b0));
      watch_row = row;
      fill_edges.delete();
      for (int i = 0; i < 16; i++) fill(9'(row), {small_float(i + 1), small_float(-i - 1)}, 0);
      o = make_fma(OP_FADD, warp, 30, 0, 0, 2, 2'b10, index, 1'b0, 1'b0);
      watch_id = next_id;
      issue(o);
      store(warp, 30);
      drain(3000);
      earlier = -1000;
      later = 1000;
      foreach (fill_edges[i]) begin
        if (fill_edges[i] < watch_accept_edge && fill_edges[i] - watch_accept_edge > earlier) earlier = fill_edges[i] - watch_accept_edge;
        if (fill_edges[i] >= watch_accept_edge && fill_edges[i] - watch_accept_edge < later) later = fill_edges[i] - watch_accept_edge;
      end
      $display("const: op accepted at %0d behind %0d slow ops, nearest fills at %0d and +%0d", watch_accept_edge, 4 + round,
               earlier, later);
    end
    watch_row = -1;

    // a dense random stream: an op reading a constant every cycle the port takes one, fills every second cycle
    for (int i = 0; i < 240; i++) begin
      index = 2 * (17 * $urandom_range(3)) + $urandom_range(1);
      warp = i % WARPS;
      rd = 3 + (i / WARPS) % 28;
      sel = 2'(1 + $urandom_range(2));
      o = make_fma(sel == 2'b10 ? OP_FADD : (sel == 2'b01 ? OP_FMUL : OP_FFMA), warp, rd, 0, 1, 2, sel, index,
                   1'($urandom), 1'($urandom));
      issue(o);
      if (i % 2 == 0) fill(9'(17 * $urandom_range(3) + ($urandom_range(3) == 0 ? 256 : 0)),
                           {small_float(int'($urandom_range(100)) - 50), small_float(int'($urandom_range(100)) - 50)}, 0);
      if (i % 28 == 27) begin
        wait_fills();
        drain(3000);
        for (int j = i - 27; j <= i; j++) store(j % WARPS, 3 + (j / WARPS) % 28);
      end
    end
    drain(8000);

    // fill_ready held low by CTRL.fill_enable
    write_register(ADDR_CTRL, 32'h5);
    fill(9'd5, {small_float(3), small_float(4)}, 0);
    wait_cycles(60);
    if (fill_queue.size() == 0) error("a fill was accepted with CTRL.fill_enable clear");
    fill_queue.delete();
    o = make_fma(OP_FADD, 0, 9, 0, 0, 2, 2'b10, 10, 1'b0, 1'b0);
    issue(o);
    store(0, 9);
    drain(1000);
    write_register(ADDR_CTRL, 32'h7);
    fill(9'd5, {small_float(5), small_float(6)}, 0);
    wait_fills();
    o = make_fma(OP_FADD, 1, 9, 0, 0, 2, 2'b10, 11, 1'b0, 1'b0);
    issue(o);
    store(1, 9);
    drain(1000);
  endtask

  // RUN: AXI4-LITE
  task automatic test_axi();
    logic [31:0] data;
    logic [1:0]  resp;
    int          perform_edge, read_edge, expected;
    logic [11:0] unmapped [8] = '{12'h00C, 12'h028, 12'h02C, 12'h810, 12'h044, 12'h830, 12'h800, 12'hFFC};

    // reset values
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CTRL, CTRL_RESET, "CTRL after reset");
    check_fault("FAULT after reset");
    check_counters("counters after reset");
    for (int p = 0; p < PARTITIONS; p++) begin
      write_register(ADDR_BANK_WAIT + 12'(4 * p), 32'd1);
    end
    wait_cycles(40);
    for (int p = 0; p < PARTITIONS; p++) expect_register(ADDR_BANK_WAIT + 12'(4 * p), 32'd0, "idle BANK_WAIT");

    // low address bits are ignored
    for (int i = 1; i < 4; i++) expect_register(ADDR_ID + 12'(i), ID_VALUE, "ID at an unaligned address");

    // unmapped offsets
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, resp);
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, resp);
      if (resp != RESP_SLVERR) error($sformatf("write of %03h gave response %0d", unmapped[i], resp));
    end
    expect_register(ADDR_CTRL, CTRL_RESET, "CTRL after unmapped writes");
    check_fault("FAULT after unmapped writes");

    // every register offset with one word address bit inverted, where that
    // gives an unmapped offset
    for (int word = 0; word < 16; word++) begin
      if (!mapped(12'(4 * word))) continue;
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        logic [11:0] alias_addr;
        alias_addr = 12'(4 * word) ^ (12'd4 << bit_index);
        if (mapped(alias_addr)) continue;
        axi_read(alias_addr, data, resp);
        axi_write(alias_addr, 32'hFFFF_FFFF, 4'hF, resp);
        if (resp != RESP_SLVERR) error($sformatf("write of %03h gave response %0d", alias_addr, resp));
      end
    end
    expect_register(ADDR_CTRL, CTRL_RESET, "CTRL after writes to aliases");
    check_fault("FAULT after writes to aliases");
    check_counters("counters after writes to aliases");

    // CTRL byte strobes
    write_register(ADDR_CTRL, 32'hFFFF_FFF8);
    expect_register(ADDR_CTRL, 32'd0, "CTRL cleared");
    axi_write(ADDR_CTRL, 32'h7, 4'h0, resp);
    expect_register(ADDR_CTRL, 32'd0, "CTRL after a write without strobes");
    axi_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'hE, resp);
    expect_register(ADDR_CTRL, 32'd0, "CTRL after a write of the upper bytes");
    axi_write(ADDR_CTRL | 12'h3, 32'h0000_0003, 4'h1, resp);
    expect_register(ADDR_CTRL, 32'd3, "CTRL at an unaligned address");

    // op_enable and count_enable clear: ops wait, counters stand still
    write_register(ADDR_CTRL, 32'h2);
    wait_cycles(10);
    axi_read(ADDR_CYCLES, data, resp);
    expected = data;
    load(0, 1, small_values(-9, 9));
    wait_cycles(80);
    if (program_queue.size() == 0) error("an op was accepted with CTRL.op_enable clear");
    expect_register(ADDR_CYCLES, expected, "CYCLE_COUNT with count_enable clear");
    write_register(ADDR_CTRL, 32'h3);
    drain(1000);
    expect_register(ADDR_OPS, 32'd0, "OP_COUNT with count_enable clear");
    write_register(ADDR_CTRL, 32'h7);

    // counters: a write with no strobe clears nothing, any strobe clears
    wait_cycles(10);
    axi_write(ADDR_CYCLES, 32'd0, 4'h0, resp);
    axi_read(ADDR_CYCLES, data, resp);
    if (data < 20) error($sformatf("CYCLE_COUNT %0d after a write without strobes", data));
    write_then_read(ADDR_CYCLES, 32'd0, 4'h4, ADDR_CYCLES, data, perform_edge, read_edge);
    if (data != 32'd1) error($sformatf("CYCLE_COUNT read with its clear gives %0d, expected 1", data));
    wait_cycles($urandom_range(40));
    begin
      int id;
      id = new_txn(1'b0, ADDR_CYCLES, 32'd0, 4'd0);
      axi_read_queue.push_back(id);
      axi_wait(id);
      expected = axi_txns[id].address_edge + 1 - cycle_count_base;
      if (int'(axi_txns[id].rdata) < expected - 1 || int'(axi_txns[id].rdata) > expected + 1)
        error($sformatf("CYCLE_COUNT %0d, expected %0d within one", axi_txns[id].rdata, expected));
      axi_txns.delete(id);
    end

    // a known mix of ops and fills
    clear_counters();
    check_counters("counters cleared");
    for (int w = 0; w < 4; w++) load(w, 2, small_values(-9, 9));
    for (int i = 0; i < 10; i++) issue(make_fma(4'(1 + i % 3), i % 4, 3, 2, 2, 2, 2'b00, 0, 1'b0, 1'b0));
    for (int i = 0; i < 5; i++) issue(make_shfl(i % 4, 4, 2, MODE_XOR, 5'(i), 5'd31));
    for (int i = 0; i < 3; i++) store(i, 4);
    for (int i = 0; i < 7; i++) fill(9'(100 + i), {$urandom, $urandom}, 0);
    drain(2000);
    check_counters("counters after a known mix");

    // FAULT: reserved opcodes, at an axi_clk edge and between two
    for (int parity = 0; parity < 2; parity++) begin
      op_t o;
      o = make_reserved(parity ? 4'd0 : 4'(7 + $urandom_range(8)));
      o.edge_parity = parity;
      issue(o);
      drain(200);
      wait_cycles(10);
      check_fault("FAULT after a reserved opcode");
      axi_write(ADDR_FAULT, 32'h1, 4'h0, resp);
      check_fault("FAULT after a write without strobes");
      axi_write(ADDR_FAULT, 32'hFFFF_FFFE, 4'hF, resp);
      check_fault("FAULT after writing zero to op_reserved");
      write_then_read(ADDR_FAULT, 32'h1, 4'h1, ADDR_FAULT, data, perform_edge, read_edge);
      if (data != 32'd0) error($sformatf("FAULT read with its clear gives %08h", data));
      check_fault("FAULT after clearing op_reserved");
    end

    // stray return beats at each partition; bit 8 lies in the second byte
    for (int p = 0; p < PARTITIONS; p++) l1_strays[p].push_back({3'd7, 5'd31, 2'(p)});
    wait_cycles(40);
    check_fault("FAULT after stray returns");
    axi_write(ADDR_FAULT, 32'h0000_01E0, 4'h1, resp);
    check_fault("FAULT after clearing the first byte");
    axi_write(ADDR_FAULT, 32'h0000_01E0, 4'h2, resp);
    check_fault("FAULT after clearing the second byte");
    check_return_credits("after strays");

    // a fault set in the cycle of its clear stays set
    l1_stray_stream[1] = 1'b1;
    wait_cycles(20);
    write_then_read(ADDR_FAULT, 32'h0000_0040, 4'h1, ADDR_FAULT, data, perform_edge, read_edge);
    if (!data[FAULT_STRAY + 1]) error("ls_stray[1] cleared although a stray beat set it in the same cycle");
    l1_stray_stream[1] = 1'b0;
    wait_cycles(20);
    write_then_read(ADDR_FAULT, 32'h0000_0040, 4'h1, ADDR_FAULT, data, perform_edge, read_edge);
    if (data != 32'd0) error($sformatf("FAULT %08h after the stray stream stopped and a clear", data));
    fault_expected = '0;
    check_return_credits("after a stray stream");

    // BANK_WAIT counts when one bank carries every source
    for (int p = 0; p < PARTITIONS; p++) write_register(ADDR_BANK_WAIT + 12'(4 * p), 32'd0);
    for (int w = 0; w < WARPS; w++) load(w, 8, small_values(-9, 9));
    for (int i = 0; i < 24; i++) issue(make_fma(OP_FFMA, i % WARPS, 13 + 4 * (i / WARPS), 8, 8, 8, 2'b00, 0, 1'b0, 1'b0));
    drain(2000);
    check_bank_waits("with every source in one bank", 1'b1);

    // reads and writes together, with early offers that must wait for responses
    axi_early_offer = 1'b1;
    for (int i = 0; i < 24; i++) begin
      int id;
      id = new_txn(1'b1, ADDR_CTRL, 32'(7 - (i % 2) * 4), 4'hF);
      axi_txns[id].address_delay = $urandom_range(3);
      axi_txns[id].data_delay = $urandom_range(3);
      axi_txns[id].response_delay = $urandom_range(3);
      axi_write_queue.push_back(id);
      id = new_txn(1'b0, (i % 3 == 0) ? unmapped[i % 8] : ADDR_CTRL, 32'd0, 4'd0);
      axi_txns[id].address_delay = $urandom_range(3);
      axi_txns[id].response_delay = $urandom_range(3);
      axi_read_queue.push_back(id);
    end
    while (axi_write_queue.size() != 0 || axi_read_queue.size() != 0 || write_offer >= 0 || read_offer >= 0
           || write_inflight.size() != 0 || read_inflight.size() != 0) @(cycle_done);
    axi_early_offer = 1'b0;
    write_register(ADDR_CTRL, 32'h7);
    expect_register(ADDR_CTRL, 32'h7, "CTRL after mixed traffic");
  endtask

  // RUN: CORE RESET
  task automatic test_reset_core();
    logic [31:0] data;
    logic [1:0]  resp;
    int          release_edge, accepted_after;
    prepare_traffic();
    drain(3000);
    set_neighbours(20, 20, 1'b1);
    axi_background = 1'b1;
    traffic_on = 1'b1;
    for (int round = 0; round < 6; round++) begin
      wait_cycles(150 + $urandom_range(400));
      // A CTRL value that differs from its reset value must survive a core reset.
      if (round == 1) write_register(ADDR_CTRL, 32'h3);
      fill_queue.delete();
      core_rst_n = 1'b0;
      wait_cycles(4);
      fill(9'(round), {small_float(round), small_float(-round)}, 0);
      wait_cycles(4);
      core_rst_n = 1'b1;
      while (top_reset) @(cycle_done);
      release_edge = cycle;
      if (fill_queue.size() == 0) error("a fill was accepted during the core reset");
      while (fill_queue.size() != 0 && cycle < release_edge + 40) @(cycle_done);
      if (fill_queue.size() != 0) error("no fill accepted after the core reset");
      // an AXI access of the core domain in the first cycle after the reset
      axi_read(ADDR_FAULT, data, resp);
      if (data != 32'd0) error($sformatf("FAULT %08h after a core reset", data));
      while (program_queue.size() != 0 && last_accept_edge < release_edge) begin
        if (cycle > release_edge + 40) begin
          error("no op accepted after the core reset");
          break;
        end
        @(cycle_done);
      end
      if (round == 1) begin
        expect_register(ADDR_CTRL, 32'h3, "CTRL after a core reset");
        write_register(ADDR_CTRL, 32'h7);
      end
    end
    traffic_on = 1'b0;
    axi_background = 1'b0;
    drain(6000);
    check_return_credits("after core resets");
    clear_counters();
    check_counters("counters cleared after the core resets");
    prepare_traffic();
  endtask

  // RUN: AXI RESET
  task automatic test_reset_axi();
    logic [31:0] data;
    logic [1:0]  resp;
    int          id, start;
    logic [8:0]  fault_before;
    int unsigned ops_before;
    prepare_traffic();
    drain(3000);
    set_neighbours(20, 20, 1'b1);

    // a read of a core-domain register, the reset starting in each cycle of it
    for (int offset = 0; offset < 8; offset++) begin
      traffic_on = 1'b1;
      write_register(ADDR_CTRL, 32'h5);
      id = new_txn(1'b0, offset % 2 ? ADDR_FAULT : ADDR_OPS, 32'd0, 4'd0);
      axi_txns[id].response_delay = offset % 3;
      axi_read_queue.push_back(id);
      while (read_offer != id) @(cycle_done);
      wait_cycles(offset);
      axi_reset_pulse(8);
      axi_wait(id);
      axi_txns.delete(id);
      // the first access after the reset
      expect_register(ADDR_CTRL, CTRL_RESET, "CTRL after an AXI reset");
      start = cycle;
      fill(9'(offset), {small_float(offset), small_float(-offset)}, 0);
      wait_fills();
      if (cycle > start + 40) error("fills did not resume after the AXI reset");
      traffic_on = 1'b0;
      drain(3000);
    end

    // writes to FAULT and to a counter, the reset starting in each cycle of them
    for (int offset = 0; offset < 12; offset++) begin
      issue(make_reserved(4'd9));
      issue(make_fma(OP_FADD, offset % WARPS, 7, 3, 0, 6, 2'b00, 0, 1'b0, 1'b0));
      drain(500);
      wait_cycles(10);
      fault_before = fault_expected;
      ops_before = count_ops;
      id = new_txn(1'b1, offset % 2 ? ADDR_FAULT : ADDR_OPS, 32'h1FF, 4'hF);
      axi_txns[id].address_delay = offset % 3;
      axi_txns[id].data_delay = (offset / 3) % 2;
      axi_write_queue.push_back(id);
      while (write_offer != id) @(cycle_done);
      wait_cycles(offset / 2);
      axi_reset_pulse(8);
      axi_wait(id);
      axi_txns.delete(id);
      wait_cycles(6);
      if (offset % 2) check_fault("FAULT after a write cut by an AXI reset");
      else expect_register(ADDR_OPS, count_ops, "OP_COUNT after a write cut by an AXI reset");
      if ((offset % 2 && fault_expected == fault_before) || (!(offset % 2) && count_ops == ops_before))
        $display("reset_axi: write at offset %0d not performed before the reset", offset);
      write_register(ADDR_FAULT, 32'h1FF);
    end
    expect_register(ADDR_CTRL, CTRL_RESET, "CTRL at the end");
  endtask

  // RUN: BOTH RESETS
  task automatic test_reset_both();
    logic [31:0] data;
    logic [1:0]  resp;
    int          release_edge;
    prepare_traffic();
    drain(3000);
    set_neighbours(20, 20, 1'b1);
    for (int round = 0; round < 6; round++) begin
      int order;
      order = round % 3;
      traffic_on = 1'b1;
      axi_background = 1'b1;
      write_register(ADDR_CTRL, 32'h5);
      traffic_on = 1'b1;
      wait_cycles(100 + $urandom_range(300));
      core_rst_n = 1'b0;
      axi_rst_n = 1'b0;
      wait_cycles(8);
      if (order == 0) begin
        core_rst_n = 1'b1;
        axi_rst_n = 1'b1;
      end else if (order == 1) begin
        // AXI released first: the port answers while the core is still in reset
        axi_rst_n = 1'b1;
        axi_background = 1'b0;
        release_edge = cycle;
        expect_register(ADDR_ID, ID_VALUE, "ID with the core in reset");
        expect_register(ADDR_CTRL, CTRL_RESET, "CTRL with the core in reset");
        wait_cycles(4);
        core_rst_n = 1'b1;
      end else begin
        // core released first: ops flow while the AXI block is in reset
        core_rst_n = 1'b1;
        wait_cycles(30);
        axi_rst_n = 1'b1;
      end
      while (top_reset || part_reset || axi_reset) @(cycle_done);
      expect_register(ADDR_CTRL, CTRL_RESET, "CTRL after both resets");
      axi_read(ADDR_FAULT, data, resp);
      if (data != 32'd0) error($sformatf("FAULT %08h after both resets", data));
      wait_cycles(60);
      traffic_on = 1'b0;
      axi_background = 1'b0;
      drain(4000);
    end

    // long overlap: the divider stops once the AXI block is in reset
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(16);
    repeat (16) begin
      @(cycle_done);
      if (clkdiv_phase) error("clkdiv_phase toggles with both resets held");
    end
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    while (top_reset || part_reset || axi_reset) @(cycle_done);
    expect_register(ADDR_ID, ID_VALUE, "ID after a long reset of both");
    check_return_credits("after both resets");
  endtask

  // RUN: WORKLOAD
  int phase_counter;
  logic [1:0] workload_flags [WARPS];
  logic [31:0][31:0] workload_expected [WARPS];

  task automatic run_phase(input int phase, input bit fma);
    op_t o;
    int  warp, window_start;
    warp = 0;
    phase_first_accept[phase] = -1;
    while (phase_first_accept[phase] < 0 || cycle < phase_first_accept[phase] + 128 + STEADY_WINDOW + 64) begin
      if (program_queue.size() < 2) begin
        if (fma) o = make_fma(OP_FFMA, warp, 3, 0, 1, 2, 2'b00, 0, workload_flags[warp][1], workload_flags[warp][0]);
        else o = make_shfl(warp, 1, 0, 3'(shuffle_cases[phase_counter % shuffle_case_count][172:170]),
                           shuffle_cases[phase_counter % shuffle_case_count][169:165],
                           shuffle_cases[phase_counter % shuffle_case_count][164:160]);
        if (fma) begin
          o.has_expect = 1'b1;
          o.expect_value = workload_expected[warp];
          o.expect_defined = '1;
        end
        o.phase = phase;
        issue(o);
        warp = (warp + 1) % WARPS;
        phase_counter++;
      end
      @(cycle_done);
    end
    drain(2000);
  endtask

  function automatic int phase_rate(input int phase);
    int start, count;
    start = phase_first_accept[phase] + 128;
    count = 0;
    foreach (phase_completions[phase][i])
      if (phase_completions[phase][i] >= start && phase_completions[phase][i] < start + STEADY_WINDOW) count++;
    return count * 1000 / STEADY_WINDOW;
  endfunction

  task automatic test_workload();
    int  group, found, rate_fma, rate_shuffle, rate;
    logic [31:0][31:0] values;

    // registers r0 to r2 of every warp from FFMA vectors
    found = 0;
    for (int g = 0; g < 128 && found < WARPS; g++) begin
      if (fma_vectors[32 * g][131:130] == 2'd1) begin
        for (int i = 0; i < 3; i++) begin
          for (int t = 0; t < THREADS; t++) values[t] = fma_vectors[32 * g + t][127 - 32 * i -: 32];
          load(found, i, values);
        end
        for (int t = 0; t < THREADS; t++) workload_expected[found][t] = fma_vectors[32 * g + t][31:0];
        workload_flags[found] = fma_vectors[32 * g][129:128];
        found++;
      end
    end
    if (found < WARPS) error("fewer than eight FFMA vector groups");
    drain(3000);

    run_phase(1, 1'b1);
    for (int w = 0; w < WARPS; w++) store(w, 3);
    drain(3000);

    // Shuffles are offered one per four cycles, so that none waits in the ingress stages.
    pace_on = 1'b1;
    pace_cycles = 4;
    run_phase(2, 1'b0);
    pace_on = 1'b0;
    for (int w = 0; w < WARPS; w++) store(w, 1);
    drain(3000);

    rate_fma = phase_rate(1);
    rate_shuffle = phase_rate(2);
    rate = rate_fma < rate_shuffle ? rate_fma : rate_shuffle;
    $display("workload: FMA phase %0d, shuffle phase %0d warp instructions per 1000 cycles", rate_fma, rate_shuffle);
    $display("FIGURE warp_instr_per_kcycle %0d", rate);
    $display("FIGURE shuffle_latency_cycles %0d", worst_shuffle_latency[2]);
    check_bank_waits("after both phases", 1'b0);
    if (rate < THROUGHPUT_GOAL) error($sformatf("throughput %0d below %0d", rate, THROUGHPUT_GOAL));
    if (worst_shuffle_latency[2] > SHUFFLE_LATENCY_GOAL)
      error($sformatf("shuffle latency %0d above %0d", worst_shuffle_latency[2], SHUFFLE_LATENCY_GOAL));
  endtask

  // RUN: DRIFT
  task automatic test_drift();
    logic [31:0][31:0] values;
    int start;
    for (int w = 0; w < WARPS; w++)
      for (int r = 0; r < 16; r += 4) begin
        for (int t = 0; t < THREADS; t++) values[t] = {8'(w), 8'(r), 8'(t), 8'($urandom)};
        load(w, r, values);
      end
    for (int w = 0; w < WARPS; w++) load(w, 1, random_values());
    drain(3000);

    // sources of queued shuffles all in bank 0
    for (int round = 0; round < 4; round++) begin
      for (int w = 0; w < WARPS; w++)
        for (int i = 0; i < 4; i++)
          issue(make_shfl(w, 17 + 4 * i, 4 * i, 3'($urandom_range(5)), 5'($urandom), 5'($urandom)));
      for (int w = 0; w < WARPS; w++)
        for (int i = 0; i < 4; i++) store(w, 17 + 4 * i);
      drain(4000);
    end

    // one partition held by its load-store credits while the others run ahead;
    // each stalled load holds a collector there, until none is left for shuffles
    for (int round = 0; round < 4; round++) begin
      int late;
      late = round;
      // a link loss takes the partition's credits away
      l1_credit_budget[late] = 0;
      neighbour_reset(late, 3);
      wait_links();
      for (int i = 0; i < 6; i++) begin
        load(i, 20 + i % 4, small_values(-5, 5));
        for (int j = 0; j < 3; j++)
          issue(make_shfl((i + j + 1) % WARPS, 26 + j % 2, 4 * ((i + j) % 4), 3'($urandom_range(5)), 5'($urandom), 5'($urandom)));
      end
      wait_cycles(150);
      l1_credit_budget[late] = -1;
      for (int w = 0; w < WARPS; w++) begin
        store(w, 26);
        store(w, 27);
      end
      drain(4000);
    end

    // slow returns in one partition while loads and shuffles alternate
    l1_return_stall_percent[0] = 80;
    for (int i = 0; i < 24; i++) begin
      load(i % WARPS, 28 + (i / WARPS) % 3, small_values(-9, 9));
      issue(make_shfl((i + 3) % WARPS, 25, 4 * (i % 4), 3'($urandom_range(5)), 5'($urandom), 5'($urandom)));
      store((i + 3) % WARPS, 25);
    end
    drain(6000);
    l1_return_stall_percent[0] = 0;

    // shuffle writes that meet later reads at one bank
    pace_on = 1'b1;
    pace_cycles = 4;
    for (int i = 0; i < 160; i++) begin
      op_t o;
      if (i % 2 == 0) o = make_shfl(i % WARPS, 1, 0, 3'($urandom_range(5)), 5'($urandom), 5'($urandom));
      else o = make_shfl(i % WARPS, 0, 1, 3'($urandom_range(5)), 5'($urandom), 5'($urandom));
      o.phase = 3;
      issue(o);
    end
    drain(4000);
    pace_on = 1'b0;
    for (int w = 0; w < WARPS; w++) begin
      store(w, 0);
      store(w, 1);
    end
    drain(3000);
    $display("drift: %0d conflicting shuffles completed in %0d cycles from the first acceptance",
             phase_completions[3].size(), phase_completions[3][$] - phase_first_accept[3]);
    $display("shuffle_latency_conflict %0d", worst_shuffle_latency[3]);
  endtask

  // RUN: LINK LOSS
  function automatic int sent_beats(input int warp, input int register, input int p);
    foreach (outstanding[i])
      if (ops[outstanding[i]].word[59:57] == 3'(warp) && tag_of(ops[outstanding[i]].word) == {3'(warp), 5'(register)})
        return int'(ops[outstanding[i]].sent[p]);
    return -1;
  endfunction

  // An op no longer on the bench's books is complete.
  function automatic bit op_released(input int id, input int p);
    if (ops.exists(id)) return ops[id].released[p];
    foreach (program_queue[i])
      if (program_queue[i].id == id) return 1'b0;
    return 1'b1;
  endfunction

  task automatic test_linkloss();
    logic [31:0][31:0] values;
    int   start, held_id;

    for (int w = 0; w < 4; w++)
      for (int r = 0; r < 32; r += 4) load(w, r, small_values(-50, 50));
    drain(3000);
    set_neighbours(0, 0, 1'b0);

    // partition 0: a load with two of four beats back, one fully sent and
    // unanswered, one with two of its address beats sent; a store waits behind
    l1_credit_budget[0] = 0;
    neighbour_reset(0, 4);
    l1_credit_budget[0] = 10;
    wait_links();
    l1_return_budget[0] = 2;
    load(0, 4, small_values(-9, 9));
    wait_cycles(30);
    load(0, 8, small_values(-9, 9));
    load(0, 12, small_values(-9, 9));
    store(0, 16);
    start = cycle;
    while (sent_beats(0, 12, 0) != 2 && cycle < start + 200) @(cycle_done);
    wait_cycles(20);
    if (sent_beats(0, 4, 0) != 4 || sent_beats(0, 8, 0) != 4 || sent_beats(0, 12, 0) != 2)
      error($sformatf("partition 0 sent %0d, %0d and %0d beats of its loads before the link loss, expected 4, 4 and 2",
                      sent_beats(0, 4, 0), sent_beats(0, 8, 0), sent_beats(0, 12, 0)));
    neighbour_reset(0, 2);
    l1_return_budget[0] = -1;
    l1_credit_budget[0] = -1;
    wait_links();
    drain(3000);
    check_fault("FAULT after losing three loads");
    if (!fault_expected[FAULT_LOST]) error("bench scenario lost no load in partition 0");
    write_register(ADDR_FAULT, 32'h2);
    check_fault("FAULT after clearing ls_lost[0]");
    // new loads to the lost destinations, and the store that waited
    load(0, 4, small_values(-9, 9));
    load(0, 8, small_values(-9, 9));
    load(0, 12, small_values(-9, 9));
    store(0, 4);
    store(0, 8);
    store(0, 12);
    store(0, 16);
    drain(3000);

    // partition 1: a store with its address beats sent and its data beats not
    l1_credit_budget[1] = 0;
    neighbour_reset(1, 3);
    l1_credit_budget[1] = 4;
    wait_links();
    store(1, 20);
    wait_cycles(40);
    if (sent_beats(1, 20, 1) != 4 && sent_beats(1, 20, 1) != -1)
      error($sformatf("partition 1 sent %0d beats of its store, expected 4", sent_beats(1, 20, 1)));
    neighbour_reset(1, 5);
    l1_credit_budget[1] = -1;
    wait_links();
    drain(3000);
    check_fault("FAULT after losing a store");
    if (!fault_expected[FAULT_LOST + 1]) error("bench scenario lost no store in partition 1");
    write_register(ADDR_FAULT, 32'h4);
    store(1, 20);
    drain(2000);

    // partition 2: the link goes with a load held at the neighbour and credits
    // unused; afterwards the partition may send fifteen beats, no more
    l1_hold[2] = 1'b1;
    load(2, 24, small_values(-9, 9));
    wait_cycles(30);
    neighbour_reset(2, 3);
    wait_links();
    for (int i = 0; i < 5; i++) load(2, 4 * i + 1, small_values(-9, 9));
    wait_cycles(80);
    if (l1_requests[2].size() != REQUEST_ENTRIES)
      error($sformatf("L1 2 holds %0d request beats with its buffer held, expected %0d", l1_requests[2].size(), REQUEST_ENTRIES));
    l1_hold[2] = 1'b0;
    drain(3000);
    check_fault("FAULT after losing a load at the neighbour");
    if (!fault_expected[FAULT_LOST + 2]) error("bench scenario lost no load in partition 2");
    write_register(ADDR_FAULT, 32'h8);
    load(2, 24, small_values(-9, 9));
    store(2, 24);
    for (int i = 0; i < 5; i++) store(2, 4 * i + 1);
    drain(3000);

    // partition 3 goes down with nothing outstanding
    neighbour_reset(3, 4);
    wait_links();
    wait_cycles(10);
    check_fault("FAULT after a link loss with nothing outstanding");
    check_return_credits("after the link losses");

    // stray returns: one matching nothing, one repeating a beat already taken, one without a credit
    l1_strays[3].push_back({3'd3, 5'd8, 2'd2});
    wait_cycles(20);
    l1_return_budget[3] = 1;
    load(1, 9, small_values(-9, 9));
    wait_cycles(30);
    l1_strays[3].push_back({3'd1, 5'd9, 2'd0});
    wait_cycles(10);
    l1_return_budget[3] = -1;
    drain(2000);
    store(3, 8);
    store(1, 9);
    drain(2000);
    l1_stray_at_link_up[3] = 1'b1;
    l1_strays[3].push_back({3'd2, 5'd30, 2'd3});
    neighbour_reset(3, 3);
    wait_links();
    wait_cycles(20);
    if (stray_count[3] != 3) error($sformatf("bench sent %0d strays to partition 3, expected 3", stray_count[3]));
    check_fault("FAULT after stray returns");
    write_register(ADDR_FAULT, 32'h1FF);
    check_return_credits("after stray returns");

    // An LD and an ST that have sent nothing when the links go wait, and
    // then run from beat 0 with nothing lost.
    load(0, 20, small_values(-9, 9));
    drain(2000);
    for (int p = 0; p < PARTITIONS; p++) begin
      l1_credit_budget[p] = 0;
      l1_up[p] = 1'b0;
    end
    wait_cycles(4);
    for (int p = 0; p < PARTITIONS; p++) l1_up[p] = 1'b1;
    wait_links();
    load(1, 24, small_values(-9, 9));
    issue(make_store(2, 4, 8));
    wait_cycles(40);
    for (int p = 0; p < PARTITIONS; p++)
      if (sent_beats(1, 24, p) != 0) error($sformatf("partition %0d sent %0d beats of a load without credits", p, sent_beats(1, 24, p)));
    for (int p = 0; p < PARTITIONS; p++) l1_up[p] = 1'b0;
    wait_cycles(3);
    for (int p = 0; p < PARTITIONS; p++) begin
      l1_up[p] = 1'b1;
      l1_credit_budget[p] = -1;
    end
    wait_links();
    drain(2000);
    check_fault("FAULT after a link loss with only waiting ops");
    store(1, 24);
    drain(2000);

    // A store cancelled in partition 1 after two beats of rb, so that its
    // collector was last granted the bank of rb in mid-source. Every access
    // behind it at that bank must still be served: an FFMA while the store
    // waits for credits, then an LD that had sent nothing and an FFMA in
    // the freed collector, together after the loss.
    load(3, 2, small_values(-9, 9));
    load(3, 7, small_values(-9, 9));
    load(5, 23, small_values(-9, 9));
    for (int w = 4; w < 7; w += 2) begin
      load(w, 3, small_values(-9, 9));
      load(w, 7, small_values(-9, 9));
      load(w, 11, small_values(-9, 9));
      load(w, 15, small_values(-9, 9));
    end
    drain(3000);
    l1_credit_budget[1] = 0;
    neighbour_reset(1, 4);
    l1_credit_budget[1] = 6;
    wait_links();
    issue(make_store(3, 2, 7));
    start = cycle;
    while (sent_beats(3, 7, 1) != 6 && cycle < start + 200) @(cycle_done);
    wait_cycles(10);
    if (sent_beats(3, 7, 1) != 6)
      error($sformatf("partition 1 sent %0d beats of the store with six credits", sent_beats(3, 7, 1)));
    held_id = next_id;
    issue(make_fma(OP_FFMA, 4, 13, 3, 11, 15, 2'b00, 0, 1'b0, 1'b0));
    start = cycle;
    while (!op_released(held_id, 1) && cycle < start + 300) @(cycle_done);
    if (!op_released(held_id, 1) || sent_beats(3, 7, 1) != 6)
      error("partition 1 did not complete an FFMA at the bank of a waiting store's rb");
    else
      $display("linkloss: FFMA at the waiting store's bank released by partition 1 %0d cycles after it was queued", cycle - start);
    issue(make_load(5, 19, 23, small_values(-9, 9)));
    issue(make_fma(OP_FFMA, 6, 14, 3, 7, 11, 2'b00, 0, 1'b1, 1'b0));
    wait_cycles(20);
    if (sent_beats(5, 19, 1) != 0) error("partition 1 sent a beat of the LD queued behind the waiting store");
    l1_credit_budget[1] = -1;
    neighbour_reset(1, 3);
    wait_links();
    drain(3000);
    check_fault("FAULT after losing a store with its bank held");
    if (!fault_expected[FAULT_LOST + 1]) error("bench scenario lost no store in partition 1");
    write_register(ADDR_FAULT, 32'h4);
    store(4, 13);
    store(5, 19);
    store(6, 14);
    drain(2000);

    // Neighbours that break the link rule return a beat of a lost load while
    // the partition may still hold the load. No outstanding load matches it,
    // so it is dropped as a stray. Partition p gets a beat of the load issued
    // (5+p)th, since the latest loads are the ones a partition can still
    // hold once the link is back.
    for (int p = 0; p < PARTITIONS; p++) l1_return_budget[p] = 0;
    for (int i = 0; i < MAX_LOADS; i++) load(7, 1 + 4 * i, small_values(-9, 9));
    start = cycle;
    while (sent_beats(7, 29, 3) != 4 && cycle < start + 300) @(cycle_done);
    wait_cycles(8);
    for (int p = 0; p < PARTITIONS; p++) l1_up[p] = 1'b0;
    wait_cycles(2);
    for (int p = 0; p < PARTITIONS; p++) begin
      l1_strays[p].push_back({3'd7, 5'(17 + 4 * p), 2'(p)});
      l1_up[p] = 1'b1;
      l1_return_budget[p] = -1;
    end
    wait_links();
    drain(2000);
    check_fault("FAULT after returns of lost loads");
    if (fault_expected[8:5] != 4'hF) error("bench scenario sent no stray beat to some partition");
    write_register(ADDR_FAULT, 32'h1FF);
    check_return_credits("after returns of lost loads");

    // a core reset with loads held at the neighbours
    for (int p = 0; p < PARTITIONS; p++) l1_hold[p] = 1'b1;
    for (int w = 0; w < 3; w++) load(w, 28, small_values(-9, 9));
    wait_cycles(40);
    core_reset(8);
    for (int p = 0; p < PARTITIONS; p++) l1_hold[p] = 1'b0;
    while (top_reset || part_reset) @(cycle_done);
    wait_links();
    check_return_credits("after a core reset");
    for (int w = 0; w < 3; w++) begin
      load(w, 28, small_values(-9, 9));
      store(w, 28);
    end
    drain(3000);
    check_fault("FAULT after the core reset");

    // A return beat in the cycle of a credit pulse, from a neighbour out of
    // return credits, is dropped as sent without a credit. The same beat
    // follows on that credit and must be taken. The loads write bank 0 while
    // FFMAs read it, so that the return queue drains slowly and the
    // neighbour runs out of credits.
    for (int p = 0; p < PARTITIONS; p++) l1_return_budget[p] = 0;
    for (int w = 0; w < WARPS; w++) load(w, 20, small_values(-9, 9));
    start = cycle;
    while (cycle < start + 300 && !(loads_in_flight(0) == MAX_LOADS && loads_in_flight(1) == MAX_LOADS
                                    && loads_in_flight(2) == MAX_LOADS && loads_in_flight(3) == MAX_LOADS)) @(cycle_done);
    wait_cycles(20);
    for (int i = 0; i < 32; i++) issue(make_fma(OP_FFMA, i % 4, 1 + 4 * (i / 4), 4, 8, 12, 2'b00, 0, 1'b0, 1'b0));
    wait_cycles(16);
    for (int p = 0; p < PARTITIONS; p++) begin
      l1_beat_on_credit[p] = 1'b1;
      l1_return_budget[p] = -1;
    end
    start = cycle;
    while (cycle < start + 600 && (l1_beat_on_credit[0] || l1_beat_on_credit[1] || l1_beat_on_credit[2] || l1_beat_on_credit[3]))
      @(cycle_done);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (l1_beat_on_credit[p]) error($sformatf("bench scenario: L1 %0d never ran out of return credits", p));
      l1_beat_on_credit[p] = 1'b0;
    end
    drain(4000);
    for (int w = 0; w < WARPS; w++) store(w, 20);
    drain(3000);
    check_fault("FAULT after beats sent on a credit pulse");
    if (fault_expected[8:5] != 4'hF) error("bench scenario sent no beat on a credit pulse to some partition");
    write_register(ADDR_FAULT, 32'h1FF);
    check_return_credits("after beats sent on a credit pulse");

    // A stray beat in the cycle after link-up, before any credit, takes no
    // credit. Every partition must then grant exactly eight.
    for (int p = 0; p < PARTITIONS; p++) l1_up[p] = 1'b0;
    wait_cycles(20);
    for (int p = 0; p < PARTITIONS; p++) begin
      return_grants[p] = 0;
      l1_stray_after_link_up[p] = 1'b1;
      l1_up[p] = 1'b1;
    end
    wait_links();
    wait_cycles(40);
    for (int p = 0; p < PARTITIONS; p++)
      if (return_grants[p] != RETURN_ENTRIES)
        error($sformatf("partition %0d granted %0d return credits after link-up and a stray beat, expected %0d", p,
                        return_grants[p], RETURN_ENTRIES));
    check_fault("FAULT after a stray beat at link-up");
    if (fault_expected[8:5] != 4'hF) error("bench scenario sent no stray beat at link-up to some partition");
    write_register(ADDR_FAULT, 32'h1FF);
  endtask

  // RUN: POWER-UP
  // Both resets were held from power-up and released together. CTRL must be
  // 0x7 from the core's first cycle out of reset, so the power-up counts as
  // a core reset alone does.
  task automatic check_cycle_count(input string what);
    int id, expected;
    id = new_txn(1'b0, ADDR_CYCLES, 32'd0, 4'd0);
    axi_read_queue.push_back(id);
    axi_wait(id);
    expected = axi_txns[id].address_edge + 1 - cycle_count_base;
    if (int'(axi_txns[id].rdata) != expected)
      error($sformatf("%s: CYCLE_COUNT %0d read at edge %0d, expected %0d", what, axi_txns[id].rdata,
                      axi_txns[id].address_edge + 2, expected));
    axi_txns.delete(id);
  endtask

  task automatic test_power_up();
    $display("power_up: %0d axi_clk edges while both resets were held, core out of reset at edge %0d", hold_axi_edges,
             top_release_edge);
    check_cycle_count("after power-up");
    expect_register(ADDR_CTRL, CTRL_RESET, "CTRL after power-up");
    check_fault("FAULT after power-up");
    load(0, 4, small_values(-9, 9));
    store(0, 4);
    drain(1000);

    // the same checks after a core reset alone
    ready_after_reset = 1'b1;
    core_reset(8);
    while (top_reset) @(cycle_done);
    wait_links();
    check_cycle_count("after a core reset");
    check_fault("FAULT after a core reset");
    load(1, 4, small_values(-9, 9));
    store(1, 4);
    drain(1000);
  endtask

  // RUN SETUP
  task automatic read_cases();
    int    file, count;
    string header;
    for (int i = 0; i < 256; i++) shuffle_cases[i] = '1;
    $readmemh("tests/cases/fma_vectors.hex", fma_vectors);
    $readmemh("tests/cases/shuffle_cases.hex", shuffle_cases);
    shuffle_case_count = 0;
    while (shuffle_case_count < 256 && shuffle_cases[shuffle_case_count][175:173] == 3'd0) shuffle_case_count++;
    file = $fopen("tests/cases/shuffle_cases.hex", "r");
    count = -1;
    if (file != 0) begin
      void'($fgets(header, file));
      void'($fgets(header, file));
      void'($sscanf(header, "// cases %d", count));
      $fclose(file);
    end
    if (count != shuffle_case_count)
      error($sformatf("shuffle case file announces %0d cases, holds %0d", count, shuffle_case_count));
  endtask

  task automatic init_state();
    cycle = 0;
    errors = 0;
    checked_threads = 0;
    for (int i = 0; i < 16; i++) accepted[i] = 0;
    checks_on = 1'b0;
    lockstep_on = 1'b0;
    watchdog_limit = 200000;
    last_progress = 0;
    next_id = 0;
    front_end_on = 1'b1;
    pace_on = 1'b0;
    pace_cycles = 4;
    last_accept_edge = -100;
    watch_id = -1;
    watch_accept_edge = -1;
    watch_row = -1;
    for (int w = 0; w < WARPS; w++) begin
      for (int r = 0; r < REGISTERS; r++) begin
        writers[w][r] = 0;
        readers[w][r] = 0;
        stores[w][r] = 0;
        for (int t = 0; t < THREADS; t++) begin
          reg_value[w][r][t] = '0;
          reg_defined[w][r][t] = 1'b0;
        end
      end
    end
    for (int i = 0; i < CONSTANTS; i++) begin
      const_value[i] = '0;
      const_defined[i] = 1'b0;
    end
    for (int row = 0; row < ROWS; row++) row_fill_edge[row] = -100;
    last_fill_edge = -100;
    for (int p = 0; p < PARTITIONS; p++) begin
      l1_up[p] = 1'b0;
      link[p] = 1'b0;
      part_credits[p] = 0;
      l1_return_credits[p] = 0;
      l1_credit_budget[p] = -1;
      l1_return_budget[p] = -1;
      l1_stall_percent[p] = 0;
      l1_return_stall_percent[p] = 0;
      l1_hold[p] = 1'b0;
      l1_reorder[p] = 1'b0;
      l1_sent_with_credit[p] = 1'b0;
      l1_stray_at_link_up[p] = 1'b0;
      l1_stray_stream[p] = 1'b0;
      l1_stray_after_link_up[p] = 1'b0;
      l1_beat_on_credit[p] = 1'b0;
      link_up_edge[p] = -1;
      return_grants[p] = 0;
      stray_count[p] = 0;
    end
    core_sync1 = 1'b0;
    core_sync2 = 1'b0;
    part_sync = 1'b0;
    axi_sync1 = 1'b0;
    axi_sync2 = 1'b0;
    top_reset = 1'b1;
    part_reset = 1'b1;
    axi_reset = 1'b1;
    axi_reset_before = 1'b1;
    top_release_edge = 0;
    part_release_edge = 1 << 30;
    orphan_until = 0;
    phase_check_resume = 1 << 30;
    hold_axi_edges = 0;
    ready_after_reset = 1'b0;
    fault_expected = '0;
    count_ops = 0;
    count_fmas = 0;
    count_shfls = 0;
    count_ldsts = 0;
    count_fills = 0;
    cycle_count_base = 0;
    ctrl_model = CTRL_RESET;
    ctrl_change_edge = 0;
    axi_next_id = 0;
    write_offer = -1;
    read_offer = -1;
    write_address_done = 1'b0;
    write_data_done = 1'b0;
    write_address_wait = 0;
    write_data_wait = 0;
    read_address_wait = 0;
    write_response_wait = 0;
    read_response_wait = 0;
    axi_early_offer = 1'b0;
    axi_background = 1'b0;
    traffic_on = 1'b0;
    traffic_reserved = 1'b0;
    phase_counter = 0;
    for (int i = 0; i < 4; i++) begin
      phase_first_accept[i] = -1;
      worst_shuffle_latency[i] = 0;
    end
    now_sample = '{default: '0};
    last_sample = '{default: '0};
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    op_valid = 1'b0;
    op_data = '0;
    fill_valid = 1'b0;
    fill_addr = '0;
    fill_data = '0;
    ls_out_credit = '0;
    ls_in_valid = '0;
    ls_in_tag = '0;
    ls_in_data = '0;
    ls_peer_up = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
  endtask

  // Both resets at power-up, then the neighbours raise their levels at random times.
  task automatic start_up(input bit together);
    int delay [PARTITIONS];
    // The phase is sampled before the first edge too, since it may power up
    // high and make that edge an axi_clk edge.
    #(period_ns / 4.0);
    hold_axi_edges = int'(clkdiv_phase);
    for (int k = 1; k <= 24; k++) begin
      @(cycle_done);
      if (k == 8) checks_on = 1'b1;
      if (k < 24) hold_axi_edges += int'(last_sample.phase);
    end
    if (together) begin
      // The AXI4-Lite block can only have been cleared at an axi_clk edge.
      if (hold_axi_edges == 0) error("no axi_clk edge in 24 cycles of both resets from power-up");
      ready_after_reset = 1'b1;
      core_rst_n = 1'b1;
      axi_rst_n = 1'b1;
    end else if ($urandom_range(1)) begin
      core_rst_n = 1'b1;
      wait_cycles($urandom_range(6));
      axi_rst_n = 1'b1;
    end else begin
      axi_rst_n = 1'b1;
      wait_cycles($urandom_range(6));
      core_rst_n = 1'b1;
    end
    foreach (delay[p]) delay[p] = $urandom_range(30);
    for (int i = 0; i <= 30; i++) begin
      for (int p = 0; p < PARTITIONS; p++) if (delay[p] == i) l1_up[p] = 1'b1;
      @(cycle_done);
    end
    wait_links();
    check_return_credits("after link-up");
  endtask

  task automatic finish_run();
    traffic_on = 1'b0;
    drain(10000);
    wait_cycles(20);
    check_counters("counters at the end");
    $display("%s: %0d cycles, %0d thread values checked on the load-store ports", test_name, cycle, checked_threads);
    $display("%s: ops accepted FFMA %0d FMUL %0d FADD %0d SHFL %0d LD %0d ST %0d reserved %0d, fills %0d, strays %0d",
             test_name, accepted[1], accepted[2], accepted[3], accepted[4], accepted[5], accepted[6],
             accepted[0] + accepted[7] + accepted[8] + accepted[9] + accepted[10] + accepted[11] + accepted[12]
             + accepted[13] + accepted[14] + accepted[15], count_fills, stray_count[0] + stray_count[1] + stray_count[2] + stray_count[3]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  // MAIN
  initial begin
    init_state();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    read_cases();
    fork
      traffic_process();
    join_none
    start_up(test_name == "power_up");
    lockstep_on = test_name == "fma" || test_name == "shuffle" || test_name == "const" || test_name == "axi"
                  || test_name == "workload";
    case (test_name)
      "fma":        test_fma();
      "shuffle":    test_shuffle();
      "ldst":       test_ldst();
      "const":      test_const();
      "axi":        test_axi();
      "reset_core": test_reset_core();
      "reset_axi":  test_reset_axi();
      "reset_both": test_reset_both();
      "workload":   test_workload();
      "drift":      test_drift();
      "linkloss":   test_linkloss();
      "power_up":   test_power_up();
      default:      error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
