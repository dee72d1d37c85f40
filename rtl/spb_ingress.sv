// Op ingress, constant read stage, skid buffer and fan-out to the partitions.
module spb_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        op_enable,

  // OP PORT
  input  logic        op_valid,
  input  logic [63:0] op_data,
  output logic        op_ready,

  // CONSTANT READ
  output logic        const_read_valid,
  output logic [9:0]  const_read_index,
  input  logic [31:0] const_value,

  // PARTITIONS
  input  logic [3:0]  part_ready,
  output logic        part_op_valid,
  output logic [63:0] part_op_data,
  output logic [31:0] part_op_const,

  // SHUFFLE MODE QUEUE
  input  logic        mode_full,
  output logic        mode_push,
  output logic [12:0] mode_entry,       // {shfl_mode, shfl_b, shfl_c}

  // EVENTS
  output logic        op_event,         // an op was accepted at the last edge
  output logic        reserved_event,
  output logic        fma_event,
  output logic        shfl_event,
  output logic        ldst_event
);

  // Past the constant read an op carries opcode to rc (63:37) and const_sel
  // to shfl_c (26:10). The constant index and the reserved bits reach the
  // partitions as zero.
  localparam int CARRIED = 44;
  localparam int ENTRY   = CARRIED + 32;

  logic                  ready_q;
  logic                  accept;
  logic                  ingress_valid;
  logic [63:10]          ingress_op;
  logic                  ingress_clock;
  logic [3:0]            ingress_opcode;
  logic                  known_opcode;
  logic                  read_valid;
  logic                  read_valid_next;
  logic [CARRIED-1:0]    read_op;
  logic                  read_clock;
  logic [2:0][ENTRY-1:0] skid_entry;
  logic [2:0]            skid_clock;
  logic [1:0]            skid_write_ptr;
  logic [1:0]            skid_read_ptr;
  logic [1:0]            skid_count;
  logic [1:0]            skid_count_next;
  logic                  skid_push;
  logic                  skid_pop;
  logic                  fanout_valid;
  logic                  fanout_valid_next;
  logic [ENTRY-1:0]      fanout_entry;
  logic                  fanout_clock;
  logic [3:0]            fanout_opcode;
  logic                  fanout_shfl;
  logic                  issue;
  logic [2:0]            held_next;
  logic                  room_after_accept;
  logic                  room_when_idle;

  // OP HANDSHAKE
  assign op_ready = ready_q & rst_n;
  assign accept   = op_valid & op_ready;

  // INGRESS REGISTER
  always_ff @(posedge clk) begin
    ingress_valid <= rst_n & accept;
  end

  spb_icg u_ingress_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (ingress_clock)
  );

  always_ff @(posedge ingress_clock) begin
    ingress_op <= op_data[63:10];
  end

  assign ingress_opcode = ingress_op[63:60];
  assign known_opcode   = (ingress_opcode >= spb_pkg::OP_FFMA) & (ingress_opcode <= spb_pkg::OP_ST);
  assign op_event       = ingress_valid;
  assign reserved_event = ingress_valid & ~known_opcode;

  // CONSTANT READ
  always_comb begin
    const_read_valid = 1'b0;
    case (ingress_opcode)
      spb_pkg::OP_FFMA: const_read_valid = |ingress_op[26:25];
      spb_pkg::OP_FMUL: const_read_valid = ingress_op[25];
      spb_pkg::OP_FADD: const_read_valid = ingress_op[26];
      default: const_read_valid = 1'b0;
    endcase
    const_read_valid = const_read_valid & ingress_valid;
  end

  assign const_read_index = ingress_op[36:27];

  // READ STAGE
  // Ops with a reserved opcode end here.
  assign read_valid_next = rst_n & ingress_valid & known_opcode;

  always_ff @(posedge clk) begin
    read_valid <= read_valid_next;
  end

  spb_icg u_read_gate (
    .clk       (clk),
    .enable    (ingress_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_op <= {ingress_op[63:37], ingress_op[26:10]};
  end

  // SKID BUFFER
  assign skid_push       = read_valid;
  assign skid_pop        = (skid_count != 2'd0) & (~fanout_valid | issue);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_ptr <= 2'd0;
      skid_read_ptr  <= 2'd0;
      skid_count     <= 2'd0;
    end else begin
      if (skid_push) begin
        skid_write_ptr <= (skid_write_ptr == 2'd2) ? 2'd0 : skid_write_ptr + 2'd1;
      end
      if (skid_pop) begin
        skid_read_ptr <= (skid_read_ptr == 2'd2) ? 2'd0 : skid_read_ptr + 2'd1;
      end
      skid_count <= skid_count_next;
    end
  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_skid
    spb_icg u_gate (
      .clk       (clk),
      .enable    (skid_push & (skid_write_ptr == 2'(slot))),
      .scan_en   (scan_en),
      .gated_clk (skid_clock[slot])
    );

    logic [ENTRY-1:0] entry;

    always_ff @(posedge skid_clock[slot]) begin
      entry <= {read_op, const_value};
    end

    assign skid_entry[slot] = entry;
  end

  // FAN-OUT REGISTER
  assign fanout_valid_next = rst_n & ((fanout_valid & ~issue) | (skid_count != 2'd0));

  always_ff @(posedge clk) begin
    fanout_valid <= fanout_valid_next;
  end

  spb_icg u_fanout_gate (
    .clk       (clk),
    .enable    (skid_pop),
    .scan_en   (scan_en),
    .gated_clk (fanout_clock)
  );

  always_ff @(posedge fanout_clock) begin
    fanout_entry <= skid_entry[skid_read_ptr];
  end

  assign fanout_opcode = fanout_entry[ENTRY-1 -: 4];
  assign fanout_shfl   = (fanout_opcode == spb_pkg::OP_SHFL);

  // ISSUE
  // All four partitions take the op at the same edge. A shuffle also needs
  // room in the mode queue.
  assign issue         = fanout_valid & (&part_ready) & ~(fanout_shfl & mode_full);
  assign part_op_valid = issue;
  assign part_op_data  = {fanout_entry[ENTRY-1 -: 27], 10'd0, fanout_entry[48:32], 10'd0};
  assign part_op_const = fanout_entry[31:0];

  assign mode_push  = issue & fanout_shfl;
  assign mode_entry = fanout_entry[44:32];

  assign fma_event  = issue & ((fanout_opcode == spb_pkg::OP_FFMA) | (fanout_opcode == spb_pkg::OP_FMUL) | (fanout_opcode == spb_pkg::OP_FADD));
  assign shfl_event = mode_push;
  assign ldst_event = issue & ((fanout_opcode == spb_pkg::OP_LD) | (fanout_opcode == spb_pkg::OP_ST));

  // OP READY
  // op_ready stays high while every op already taken, and one more, would
  // fit in the skid buffer and fan-out register with the fan-out stalled.
  // op_valid arrives late, so it only selects between two precomputed tests.
  assign held_next         = {2'd0, read_valid_next} + {1'b0, skid_count_next} + {2'd0, fanout_valid_next};
  assign room_after_accept = (held_next <= 3'd2);
  assign room_when_idle    = (held_next <= 3'd3);

  always_ff @(posedge clk) begin
    ready_q <= op_enable & (accept ? room_after_accept : room_when_idle);
  end

endmodule
