// Sizes, records and helpers of the hardened partition.
package spb_part_pkg;

  // SIZES
  localparam int COLLECTORS      = 2;                   // accepted 2 to 6; nearest the planned size
  localparam int FMA_STAGES      = 5;                   // spb_fma latency, in_valid to out_valid
  localparam int BANKS           = 4;
  localparam int BEATS           = 4;
  localparam int SOURCES         = 3;
  localparam int OP_QUEUE        = 3;
  localparam int FMA_QUEUE       = FMA_STAGES + 2;      // one dispatch per cycle without a gap
  localparam int SHUFFLE_BLOCKS  = 4;                   // one block of four beats per shuffle
  localparam int SHUFFLE_QUEUE   = SHUFFLE_BLOCKS * BEATS;
  localparam int LOAD_SLOTS      = 8;
  localparam int RETURN_QUEUE    = spb_pkg::RETURN_ENTRIES;
  localparam int STAGING_CREDITS = spb_pkg::STAGING_CREDITS;

  // BANK REQUESTERS: the collectors, then the FMA, shuffle and load queue heads
  localparam int WRITERS    = 3;
  localparam int REQUESTERS = COLLECTORS + WRITERS;

  // RELEASE SOURCES
  localparam int RELEASE_FMA     = 0;
  localparam int RELEASE_SHUFFLE = 1;
  localparam int RELEASE_LOAD    = 2;
  localparam int RELEASE_STORE   = 3;
  localparam int RELEASE_SOURCES = 4;

  // FIXED OPERANDS
  localparam logic [31:0] FP_ONE       = 32'h3f80_0000;
  localparam logic [31:0] FP_NEG_ZERO  = 32'h8000_0000;

  typedef enum logic [1:0] {
    KIND_ARITH   = 2'd0,
    KIND_SHUFFLE = 2'd1,
    KIND_LOAD    = 2'd2,
    KIND_STORE   = 2'd3
  } kind_t;

  // OP AS HELD IN THE PARTITION
  typedef struct packed {
    logic [3:0]  opcode;
    logic [2:0]  warp;
    logic [4:0]  rd;
    logic [4:0]  ra;
    logic [4:0]  rb;
    logic [4:0]  rc;
    logic [1:0]  const_sel;
    logic        neg_product;
    logic        neg_addend;
    logic [31:0] constant;
  } part_op_t;

  // WHAT DISPATCH NEEDS BESIDES THE SOURCE BEATS
  typedef struct packed {
    logic [2:0]  warp;
    logic [4:0]  rd;
    logic [1:0]  beat;
    logic        b_one;        // FADD multiplicand
    logic        b_constant;
    logic        c_neg_zero;   // FMUL addend
    logic        c_constant;
    logic        neg_product;
    logic        neg_addend;
    logic [31:0] constant;
  } dispatch_info_t;

  // READ OF A SHUFFLE, LOAD OR STORE SOURCE
  typedef struct packed {
    logic [1:0]       kind;    // request kind on the load-store port
    logic [2:0]       warp;
    logic [4:0]       target;  // rd, or rb for a store
    logic [1:0]       beat;
    logic [BANKS-1:0] bank;
    logic             last;
  } port_read_t;

  // BANK WRITE REQUEST FROM A WRITEBACK QUEUE HEAD
  typedef struct packed {
    logic        valid;
    logic [1:0]  bank;
    logic [7:0]  row;
    logic [63:0] data;
  } write_request_t;

  // The oldest member of a set of collectors; older[i][j] is set when j was
  // allocated before i.
  function automatic logic [COLLECTORS-1:0] oldest(
    input logic [COLLECTORS-1:0]                  members,
    input logic [COLLECTORS-1:0][COLLECTORS-1:0]  older
  );
    for (int i = 0; i < COLLECTORS; i++) begin
      oldest[i] = members[i] & ~|(members & older[i]);
    end
  endfunction

endpackage
