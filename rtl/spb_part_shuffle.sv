// Staging credits, shuffle source read pipeline and the shuffle-out register.
module spb_part_shuffle
  import spb_part_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   core_rst_n,   // reset port, one edge ahead of rst_n
  input  logic                   scan_en,

  // PORT
  input  logic                   shf_credit,
  output logic                   shf_out_valid,
  output logic [63:0]            shf_out_data,

  // SOURCE READS
  input  logic                   block_free,
  output logic                   may_start,
  input  logic                   read,
  input  logic [BANKS-1:0]       bank,
  input  logic                   start,
  input  logic [BANKS-1:0][63:0] bank_data
);

  // STAGING CREDITS
  // A returned credit is usable in the cycle after the edge that takes it,
  // which keeps the credit loop at twelve cycles and three shuffles in
  // flight at one per four cycles.
  logic       credit_in;
  logic [1:0] credits;

  assign may_start = (credits != 2'd0 || credit_in) && block_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= 2'(STAGING_CREDITS);
    end else begin
      credit_in <= shf_credit;
      credits <= credits + 2'(credit_in) - 2'(start);
    end
  end

  // READ PIPELINE
  // Granted in cycle g, the bank takes the read at g+1, the bank read-data
  // register holds it in cycle g+2 and the shuffle-out register in g+3.
  // The port valid also takes the reset port, so that it falls in the first
  // cycle of reset with no gate after the register.
  logic             read_bank_valid;
  logic [BANKS-1:0] read_bank;
  logic             data_valid;
  logic [BANKS-1:0] data_bank;
  logic [63:0]      beat_data;
  logic             out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank_valid <= 1'b0;
      data_valid <= 1'b0;
      shf_out_valid <= 1'b0;
    end else begin
      read_bank_valid <= read;
      data_valid <= read_bank_valid;
      shf_out_valid <= core_rst_n && data_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= bank;
    data_bank <= read_bank;
  end

  always_comb begin
    beat_data = '0;
    for (int k = 0; k < BANKS; k++) begin
      beat_data = beat_data | ({64{data_bank[k]}} & bank_data[k]);
    end
  end

  spb_icg u_out_icg (
    .clk       (clk),
    .enable    (data_valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    shf_out_data <= beat_data;
  end

endmodule
