// Shared reciprocal unit: channel L for the energy in the recurrence, channel S for the energy written back.
module mpc_recip (
  input  logic        clk,
  input  logic        l_valid,
  input  logic [31:0] l_operand,
  input  logic        s_valid,
  input  logic [31:0] s_operand,
  output logic [15:0] l_mant,
  output logic [4:0]  l_shift,
  output logic        l_out_valid,
  output logic [15:0] s_mant,
  output logic [4:0]  s_shift,
  output logic        s_out_valid
);

  mpc_recip_channel l_channel (
    .clk(clk),
    .operand_valid(l_valid),
    .operand(l_operand),
    .result_valid(l_out_valid),
    .mant(l_mant),
    .shift(l_shift)
  );

  mpc_recip_channel s_channel (
    .clk(clk),
    .operand_valid(s_valid),
    .operand(s_operand),
    .result_valid(s_out_valid),
    .mant(s_mant),
    .shift(s_shift)
  );

endmodule
