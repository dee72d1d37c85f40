// Right shift of the addend significand into the sum window, with sticky.
module spb_fma_align (
  input  logic [23:0] significand,
  input  logic [8:0]  shift,        // from the top of the window
  output logic [75:0] aligned,
  output logic        sticky
);

  logic [99:0] shifted;
  logic        beyond;

  // The low 24 bits catch what leaves the window for shifts up to 76.
  // Larger shifts move all bits out of the window, so the sticky bit is
  // then the whole significand. The high shift bits only clear the window
  // after the shifter, because they settle last.
  assign shifted = {significand, 76'd0} >> shift[6:0];
  assign beyond = shift > 9'd76;

  assign aligned = shifted[99:24] & {76{~|shift[8:7]}};
  assign sticky = beyond ? |significand : |shifted[23:0];

endmodule
