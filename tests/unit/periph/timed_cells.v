// Stand-ins for the kit cells that the RTL instantiates, delay-annotated in the clock path for the stagger test.
`timescale 1ns/1ps
module sg13g2_dlygate4sd3_1 (X, A);
  output X;
  input A;
  assign #0.66 X = A;
endmodule

`timescale 1ns/1ps
module sg13g2_mux2_2 (X, A0, A1, S);
  output X;
  input A0, A1, S;
  assign #0.2 X = S ? A1 : A0;
endmodule

// Scan-out multiplexer, outside any clock path
`timescale 1ns/1ps
module sg13g2_mux2_1 (X, A0, A1, S);
  output X;
  input A0, A1, S;
  assign X = S ? A1 : A0;
endmodule
