// Clock delay line of STEPS steps, about 2 ns each at the slow corner.
module mpc_clk_delay #(
  parameter int STEPS = 1
) (
  input  logic clk_in,
  output logic clk_out
);

  // Three delay gates of about 0.66 ns each at the slow corner make one step
  localparam int CELLS_PER_STEP = 3;
  localparam int CELLS = STEPS * CELLS_PER_STEP;

  logic [CELLS:0] tap;

  assign tap[0] = clk_in;

  for (genvar index = 0; index < CELLS; index++) begin : gen_cell
    sg13g2_dlygate4sd3_1 u_cell (
      .A(tap[index]),
      .X(tap[index + 1])
    );
  end

  assign clk_out = tap[CELLS];

endmodule
