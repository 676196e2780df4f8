// Complex multiply-accumulate with rounding and saturation, three cycles from operands to result.
module mpc_cmac
  import mpc_pkg::LADDER_SHIFT;
(
  input  logic        clk,
  input  logic [31:0] a,              // {re, im}, issue cycle
  input  logic [31:0] b,              // issue cycle
  input  logic [31:0] a_copy,         // equal to a, from a register of its own
  input  logic [31:0] b_copy,         // equal to b, from a register of its own
  input  logic        ladder_output,  // issue cycle; accumulator + rnd(a * b, 14)
  input  logic        ladder_update,  // issue cycle; accumulator - rnd(a * conj(b), LADDER_SHIFT)
  input  logic [31:0] accumulator,    // sum cycle, two cycles after the issue
  output logic [31:0] result          // three cycles after the issue; accumulator + rnd(a * b, 15) by default
);

  localparam int WIDTH = 38;

  // MODES
  // The modes travel with the products. Each component has its own copies, because a mode selects the
  // sum inputs and the result bits of the whole component. Keep attributes stop synthesis from merging them.
  logic       output_issued;
  logic       update_issued;
  logic       output_sum_re;
  logic       output_sum_im;
  logic       update_sum_re;
  logic       update_sum_im;
  logic       output_result_re;
  logic       output_result_im;
  logic       update_result_re;
  logic       update_result_im;

  always_ff @(posedge clk) begin
    output_issued <= ladder_output;
    update_issued <= ladder_update;
  end

  (* keep *) always_ff @(posedge clk) begin
    output_sum_re <= output_issued;
    output_sum_im <= output_issued;
    update_sum_re <= update_issued;
    update_sum_im <= update_issued;
  end

  (* keep *) always_ff @(posedge clk) begin
    output_result_re <= output_sum_re;
    output_result_im <= output_sum_im;
    update_result_re <= update_sum_re;
    update_result_im <= update_sum_im;
  end

  // PRODUCTS
  // Each operand register feeds the partial products of one multiplier only.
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
    .clk(clk), .a(a_copy[31:16]), .b(b_copy[15:0]), .product(real_imag)
  );
  mpc_pipe_mul #(.A_WIDTH(16), .B_WIDTH(16)) multiply_imag_real (
    .clk(clk), .a(a_copy[15:0]), .b(b_copy[31:16]), .product(imag_real)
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
    if (update_sum_re) begin
      base_re = WIDTH'($signed({accumulator[31:16], UPDATE_LOW + LADDER_SHIFT'(1)}));
      term_re = ~WIDTH'(real_real);
    end else if (output_sum_re) begin
      base_re = WIDTH'($signed({accumulator[31:16], 14'h2001}));
      term_re = WIDTH'(real_real);
    end else begin
      base_re = WIDTH'($signed({accumulator[31:16], 15'h4001}));
      term_re = WIDTH'(real_real);
    end

    if (update_sum_im) begin
      base_im = WIDTH'($signed({accumulator[15:0], UPDATE_LOW}));
      term_im = ~WIDTH'(imag_real);
    end else if (output_sum_im) begin
      base_im = WIDTH'($signed({accumulator[15:0], 14'h2000}));
      term_im = WIDTH'(imag_real);
    end else begin
      base_im = WIDTH'($signed({accumulator[15:0], 15'h4000}));
      term_im = WIDTH'(imag_real);
    end

    sum_re = base_re + term_re + ~WIDTH'(imag_imag);
    sum_im = base_im + term_im + WIDTH'(real_imag);
  end

  // SUM REGISTER
  // The sum and the saturation take a cycle each. Bits below the smallest shift are left to synthesis.
  logic signed [WIDTH-1:0] sum_re_held;
  logic signed [WIDTH-1:0] sum_im_held;

  always_ff @(posedge clk) begin
    sum_re_held <= sum_re;
    sum_im_held <= sum_im;
  end

  // ROUND AND SATURATE
  // A value fits 16 bits when its bits from 15 up are all equal, so no comparator is needed.
  function automatic logic [15:0] saturate(logic signed [WIDTH-1:0] value);
    if (value[WIDTH-1:15] == '0 || value[WIDTH-1:15] == '1) begin
      return value[15:0];
    end
    return value[WIDTH-1] ? 16'h8000 : 16'h7FFF;
  endfunction

  function automatic logic [15:0] scale(logic signed [WIDTH-1:0] sum, logic update, logic ladder);
    if (update) begin
      return saturate(sum >>> LADDER_SHIFT);
    end
    if (ladder) begin
      return saturate(sum >>> 14);
    end
    return saturate(sum >>> 15);
  endfunction

  assign result = {
    scale(sum_re_held, update_result_re, output_result_re),
    scale(sum_im_held, update_result_im, output_result_im)
  };

endmodule
