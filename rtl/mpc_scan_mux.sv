// Scan-out multiplexer in front of an output pad. The flow joins the last flop of a scan chain to
// scan_out, so the multiplexer is a kit cell that synthesis keeps as it is.
module mpc_scan_mux (
  input  logic func_out,
  input  logic scan_out,
  input  logic test_mode,
  output logic pad_out
);

  sg13g2_mux2_1 u_cell (
    .A0(func_out),
    .A1(scan_out),
    .S(test_mode),
    .X(pad_out)
  );

endmodule
