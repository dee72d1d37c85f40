// Op encoding and sizes shared by the top and the partition.
package spb_pkg;

  // OPCODES
  localparam logic [3:0] OP_FFMA = 4'd1;
  localparam logic [3:0] OP_FMUL = 4'd2;
  localparam logic [3:0] OP_FADD = 4'd3;
  localparam logic [3:0] OP_SHFL = 4'd4;
  localparam logic [3:0] OP_LD   = 4'd5;
  localparam logic [3:0] OP_ST   = 4'd6;

  // SHUFFLE MODES
  localparam logic [2:0] SHFL_IDX         = 3'd0;
  localparam logic [2:0] SHFL_UP          = 3'd1;
  localparam logic [2:0] SHFL_DOWN        = 3'd2;
  localparam logic [2:0] SHFL_XOR         = 3'd3;
  localparam logic [2:0] SHFL_QUAD_COARSE = 3'd4;
  localparam logic [2:0] SHFL_QUAD_FINE   = 3'd5;

  // LOAD-STORE REQUEST KINDS
  localparam logic [1:0] LS_LOAD_ADDR  = 2'd0;
  localparam logic [1:0] LS_STORE_ADDR = 2'd1;
  localparam logic [1:0] LS_STORE_DATA = 2'd2;

  // OP FIELDS
  typedef struct packed {
    logic [3:0] opcode;
    logic [2:0] warp;
    logic [4:0] rd;
    logic [4:0] ra;
    logic [4:0] rb;
    logic [4:0] rc;
    logic [9:0] const_index;
    logic [1:0] const_sel;     // bit 0 replaces rb, bit 1 replaces rc
    logic       neg_product;
    logic       neg_addend;
    logic [2:0] shfl_mode;
    logic [4:0] shfl_b;
    logic [4:0] shfl_c;
    logic [9:0] reserved;
  } op_t;

  localparam int PARTITIONS     = 4;
  localparam int PART_SCAN      = 4;   // scan chains per partition
  localparam int TOP_SCAN       = 4;   // scan chains of the top's own logic
  localparam int SCAN_CHAINS    = PARTITIONS * PART_SCAN + TOP_SCAN;
  localparam int STAGING_CREDITS = 3;
  localparam int RETURN_ENTRIES = 8;

endpackage
