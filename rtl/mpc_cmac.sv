// Complex multiply-accumulate with rounding and saturation, two cycles from operands to result.
module mpc_cmac
  import mpc_pkg::LADDER_SHIFT;
(
  input  logic        clk,
  input  logic [31:0] a,              // {re, im}, issue cycle
  input  logic [31:0] b,              // issue cycle
  input  logic        ladder_output,  // accumulator + rnd(a * b, 14)
  input  logic        ladder_update,  // accumulator - rnd(a * conj(b), LADDER_SHIFT)
  input  logic [31:0] accumulator,
  output logic [31:0] result          // accumulator + rnd(a * b, 15) unless a mode is set
);

  // Mode inputs, accumulator and result belong to the combine cycle, two cycles after the operands.

  localparam int WIDTH = 38;

  // PRODUCTS
  logic signed [31:0] real_real;
  logic signed [31:0] imag_imag;
  logic signed [31:0] real_imag;
  logic signed [31:0] imag_real;

  mpc_pipe_mul #(.A_WIDTH(16), .B_WIDTH(16)) multiply_real_real (
    .clk(clk), .a(a[31:16]), .b(b[31:16]), .product(real_real)
  );
  mpc_pipe_mul #(.A_WIDTH(16), .B_WIDTH(16)) multiply_imag_imag (
    .clk(clk), .a(a[15:0]), .b(b[15:0]), .product(imag_imag)
  );
  mpc_pipe_mul #(.A_WIDTH(16), .B_WIDTH(16)) multiply_real_imag (
    .clk(clk), .a(a[31:16]), .b(b[15:0]), .product(real_imag)
  );
  mpc_pipe_mul #(.A_WIDTH(16), .B_WIDTH(16)) multiply_imag_real (
    .clk(clk), .a(a[15:0]), .b(b[31:16]), .product(imag_real)
  );

  // COMBINE
  // A negated product enters as its inverse, and the missing ones are added in the low bits of the
  // accumulator term together with the rounding constant, so each component is a single three-input sum.
  // The update subtracts x with rnd: w - ((x + h) >> s) = (w * 2^s + h - 1 - x) >> s.
  logic signed [WIDTH-1:0] base_re;
  logic signed [WIDTH-1:0] base_im;
  logic signed [WIDTH-1:0] term_re;
  logic signed [WIDTH-1:0] term_im;
  logic signed [WIDTH-1:0] sum_re;
  logic signed [WIDTH-1:0] sum_im;

  localparam logic [LADDER_SHIFT-1:0] UPDATE_LOW = LADDER_SHIFT'(1 << (LADDER_SHIFT - 1));

  always_comb begin
    if (ladder_update) begin
      base_re = WIDTH'($signed({accumulator[31:16], UPDATE_LOW + LADDER_SHIFT'(1)}));
      base_im = WIDTH'($signed({accumulator[15:0], UPDATE_LOW}));
      term_re = ~WIDTH'(real_real);
      term_im = ~WIDTH'(imag_real);
    end else if (ladder_output) begin
      base_re = WIDTH'($signed({accumulator[31:16], 14'h2001}));
      base_im = WIDTH'($signed({accumulator[15:0], 14'h2000}));
      term_re = WIDTH'(real_real);
      term_im = WIDTH'(imag_real);
    end else begin
      base_re = WIDTH'($signed({accumulator[31:16], 15'h4001}));
      base_im = WIDTH'($signed({accumulator[15:0], 15'h4000}));
      term_re = WIDTH'(real_real);
      term_im = WIDTH'(imag_real);
    end

    sum_re = base_re + term_re + ~WIDTH'(imag_imag);
    sum_im = base_im + term_im + WIDTH'(real_imag);
  end

  // ROUND AND SATURATE
  function automatic logic [15:0] saturate(logic signed [WIDTH-1:0] value);
    if (value > WIDTH'(32767)) begin
      return 16'h7FFF;
    end
    if (value < -WIDTH'(32768)) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_comb begin
    if (ladder_update) begin
      result = {saturate(sum_re >>> LADDER_SHIFT), saturate(sum_im >>> LADDER_SHIFT)};
    end else if (ladder_output) begin
      result = {saturate(sum_re >>> 14), saturate(sum_im >>> 14)};
    end else begin
      result = {saturate(sum_re >>> 15), saturate(sum_im >>> 15)};
    end
  end

endmodule
