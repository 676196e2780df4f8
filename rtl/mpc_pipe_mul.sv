// Signed multiplier in two pipeline stages, split on the low byte of operand b.
module mpc_pipe_mul #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int HIGH_WIDTH = A_WIDTH + B_WIDTH - 8;
  localparam int LOW_WIDTH = A_WIDTH + 9;
  localparam int WIDTH = A_WIDTH + B_WIDTH;

  logic signed [HIGH_WIDTH-1:0] high_part;
  logic signed [LOW_WIDTH-1:0]  low_part;

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    high_part <= HIGH_WIDTH'(a) * HIGH_WIDTH'($signed(b[B_WIDTH-1:8]));
    low_part <= LOW_WIDTH'(a) * LOW_WIDTH'($signed({1'b0, b[7:0]}));
  end

  // SUM
  always_ff @(posedge clk) begin
    product <= $signed({high_part, 8'b0}) + WIDTH'(low_part);
  end

endmodule
