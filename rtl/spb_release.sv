// Release registers between the partitions and the op_rel ports.
module spb_release (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  part_valid,
  input  logic [31:0] part_tag,         // partition p in bits 8p+7:8p
  output logic [3:0]  rel_valid,
  output logic [31:0] rel_tag
);

  logic [3:0] valid_q;

  always_ff @(posedge clk) begin
    valid_q <= {4{rst_n}} & part_valid;
    rel_tag <= part_tag;
  end

  assign rel_valid = valid_q & {4{rst_n}};

endmodule
