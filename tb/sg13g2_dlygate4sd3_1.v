`timescale 1ns / 1ps

module sg13g2_dlygate4sd3_1 (
  input  wire A,
  output wire X
);

  // The cell's slow-corner delay, so that a clock taken from the stagger line in the wrong mode arrives late
  assign #0.66 X = A;

endmodule
