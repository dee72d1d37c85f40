// Register array behind one clock gate per entry, with one write port and a one-hot read port.
module spb_entry_store #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 64,
  parameter int INDEX = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             write,
  input  logic [INDEX-1:0] write_index,
  input  logic [WIDTH-1:0] write_data,
  input  logic [DEPTH-1:0] read_select,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic gated_clk;
    logic [WIDTH-1:0] value;

    spb_icg u_icg (
      .clk       (clk),
      .enable    (write && write_index == INDEX'(i)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= write_data;
    end

    assign entry[i] = value;
  end

  always_comb begin
    read_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_data = read_data | ({WIDTH{read_select[i]}} & entry[i]);
    end
  end

endmodule
