// Field decode of one binary32 operand.
module spb_fma_unpack (
  input  logic [30:0] value,
  output logic [23:0] significand,
  output logic [7:0]  exponent,     // biased, 1 for a subnormal
  output logic        zero,
  output logic        infinite,
  output logic        nan
);

  logic denormal;
  logic saturated;
  logic fraction_zero;

  assign denormal = value[30:23] == 8'd0;
  assign saturated = &value[30:23];
  assign fraction_zero = value[22:0] == 23'd0;

  assign significand = {~denormal, value[22:0]};
  assign exponent = {value[30:24], value[23] | denormal};

  assign zero = denormal & fraction_zero;
  assign infinite = saturated & fraction_zero;
  assign nan = saturated & ~fraction_zero;

endmodule
