// Constant-modulus error, FM discriminator and quality word of the eight streams.
module mpc_cm_disc
  import mpc_pkg::*;
(
  input  logic         clk,
  input  logic         error_clk,       // the same clock as clk, through another shift group's tree
  input  logic         rst_n,
  input  logic         clear_start,
  input  logic         sweep_start,     // period cycle 203, first launch in 204
  input  logic         period_parity,

  // LANE RESULTS
  input  logic         y_valid,
  input  logic [2:0]   y_stream,
  input  logic [31:0]  y,
  output logic [255:0] cm_e,

  // RECIPROCAL CHANNEL L
  output logic         recip_l_valid,
  output logic [31:0]  recip_l_operand,
  input  logic [15:0]  recip_l_mant,
  input  logic [4:0]   recip_l_shift,

  // OUTPUT BUFFER
  output logic         out_wr_en,
  output logic [7:0]   out_wr_addr,
  output logic [31:0]  out_wr_data
);

  localparam int DEPTH = 13;                    // launch to output register

  // RESULT CAPTURE
  logic        in_valid;
  logic [2:0]  in_stream;
  logic [31:0] in_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= y_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_stream <= y_stream;
    in_y <= y;
  end

  // STREAM STATE
  logic [31:0]        y_held [STREAMS];
  logic [31:0]        y_prev [STREAMS];
  logic [15:0]        quality [STREAMS];
  logic [31:0]        error [STREAMS];
  logic [STREAMS-1:0] arrived;
  logic               sweep_active;
  logic               launch_slot;
  logic [2:0]         sweep_stream;
  logic               launch;

  // Streams launch in every second cycle only. The four multipliers then take the power and phase products of
  // a stream in the cycles after its launches, and the CM error and discriminator products in the others.
  assign launch = sweep_active && launch_slot && arrived[sweep_stream];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      y_held[in_stream] <= in_y;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= '0;
      sweep_active <= 1'b0;
      launch_slot <= 1'b0;
      sweep_stream <= '0;
    end else if (clear_start) begin
      arrived <= '0;
      sweep_active <= 1'b0;
      launch_slot <= 1'b0;
      sweep_stream <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (in_valid && in_stream == 3'(s)) begin
          arrived[s] <= 1'b1;
        end else if (launch && sweep_stream == 3'(s)) begin
          arrived[s] <= 1'b0;
        end
      end
      launch_slot <= sweep_start || !launch_slot;
      if (sweep_start) begin
        sweep_active <= 1'b1;
        sweep_stream <= '0;
      end else if (launch) begin
        sweep_active <= sweep_stream != 3'(STREAMS - 1);
        sweep_stream <= sweep_stream + 3'd1;
      end
    end
  end

  // PIPELINE CONTROL
  logic [DEPTH:1] valid_at;
  logic [2:0]     stream_at [1:DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_at <= '0;
    end else if (clear_start) begin
      valid_at <= '0;
    end else begin
      valid_at <= {valid_at[DEPTH-1:1], launch};
    end
  end

  always_ff @(posedge clk) begin
    stream_at[1] <= sweep_stream;
    for (int k = 2; k <= DEPTH; k++) begin
      stream_at[k] <= stream_at[k-1];
    end
  end

  // LAUNCH
  always_ff @(posedge clk) begin
    if (clear_start) begin
      for (int s = 0; s < STREAMS; s++) begin
        y_prev[s] <= '0;
      end
    end else if (launch) begin
      y_prev[sweep_stream] <= y_held[sweep_stream];
    end
  end

  // SHARED MULTIPLIERS
  // In a launch slot the operand registers take the power and phase operands of the launched stream. In the
  // cycles between they take the CM error operands of the stream launched five cycles before and the
  // discriminator operands of the one launched nine cycles before. Selecting before the registers keeps the
  // multiplexers out of the multiplier paths.
  logic [31:0]        y_launch;
  logic [31:0]        prev_launch;
  logic [31:0]        y_at5;
  logic signed [15:0] deviation_at5;
  logic signed [15:0] phase_at [4:9];
  logic signed [15:0] operand_0_a;
  logic signed [15:0] operand_0_b;
  logic signed [15:0] operand_1_a;
  logic signed [15:0] operand_1_b;
  logic signed [15:0] operand_2_a;
  logic signed [16:0] operand_2_b;
  logic signed [15:0] operand_3_a;
  logic signed [15:0] operand_3_b;
  logic signed [31:0] product_0;
  logic signed [31:0] product_1;
  logic signed [32:0] product_2;
  logic signed [31:0] product_3;

  assign y_launch = y_held[sweep_stream];
  assign prev_launch = y_prev[sweep_stream];

  always_ff @(posedge clk) begin
    if (launch_slot) begin
      operand_0_a <= y_launch[31:16];
      operand_0_b <= y_launch[31:16];
      operand_1_a <= y_launch[15:0];
      operand_1_b <= y_launch[15:0];
      operand_2_a <= y_launch[15:0];
      operand_2_b <= 17'(signed'(prev_launch[31:16]));
    end else begin
      operand_0_a <= y_at5[31:16];
      operand_0_b <= deviation_at5;
      operand_1_a <= y_at5[15:0];
      operand_1_b <= deviation_at5;
      operand_2_a <= phase_at[9];
      operand_2_b <= $signed({1'b0, recip_l_mant});
    end
    operand_3_a <= y_launch[31:16];
    operand_3_b <= prev_launch[15:0];
  end

  mpc_pipe_mul u_mul_0 (
    .clk     (clk),
    .a       (operand_0_a),
    .b       (operand_0_b),
    .product (product_0)
  );

  mpc_pipe_mul u_mul_1 (
    .clk     (clk),
    .a       (operand_1_a),
    .b       (operand_1_b),
    .product (product_1)
  );

  mpc_pipe_mul #(
    .A_WIDTH (16),
    .B_WIDTH (17)
  ) u_mul_2 (
    .clk     (clk),
    .a       (operand_2_a),
    .b       (operand_2_b),
    .product (product_2)
  );

  mpc_pipe_mul u_mul_3 (
    .clk     (clk),
    .a       (operand_3_a),
    .b       (operand_3_b),
    .product (product_3)
  );

  // STAGE 3: POWER, PHASE WORD AND RECIPROCAL OPERAND
  logic [31:0]        power;
  logic signed [32:0] phase_rounded;
  logic [31:0]        power_at4;

  assign power = 32'(product_0) + 32'(product_1);
  assign phase_rounded = (product_2 - 33'(product_3) + 33'sd16384) >>> 15;

  always_ff @(posedge clk) begin
    power_at4 <= power;
    phase_at[4] <= saturate16(phase_rounded);
    for (int k = 5; k <= 9; k++) begin
      phase_at[k] <= phase_at[k-1];
    end
  end

  // The OR-combined channel input needs zeros when no operand is sent.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recip_l_valid <= 1'b0;
      recip_l_operand <= '0;
    end else begin
      recip_l_valid <= valid_at[3];
      recip_l_operand <= valid_at[3] ? {6'b0, power[31:6]} : '0;
    end
  end

  // STAGE 4: MODULUS DEVIATION
  logic signed [17:0] deviation_wide;

  assign deviation_wide = $signed({1'b0, 17'((power_at4 + 32'd16384) >> 15)}) - 18'(CM_R2);

  always_ff @(posedge clk) begin
    deviation_at5 <= saturate16(33'(deviation_wide));
  end

  // STAGE 5: QUALITY WORD AND ERROR OPERANDS
  // The stream's output was stored as its previous output at the launch, so it is read back from there.
  logic [15:0] quality_old;
  logic [15:0] deviation_abs;
  logic [16:0] quality_sum;

  assign quality_old = quality[stream_at[5]];
  assign deviation_abs = deviation_at5[15] ? 16'(-17'(deviation_at5)) : 16'(deviation_at5);
  assign quality_sum = 17'(quality_old) - 17'(quality_old >> QUALITY_SHIFT) + 17'(deviation_abs >> QUALITY_SHIFT);
  assign y_at5 = y_prev[stream_at[5]];

  always_ff @(posedge clk) begin
    if (clear_start) begin
      for (int s = 0; s < STREAMS; s++) begin
        quality[s] <= '0;
      end
    end else if (valid_at[5]) begin
      quality[stream_at[5]] <= quality_sum[16] ? 16'hffff : quality_sum[15:0];
    end
  end

  // STAGE 8: CM ERROR
  // The error registers run on error_clk, which the core takes from another shift group so that the four
  // groups hold nearly equal numbers of flops.
  logic signed [15:0] error_re;
  logic signed [15:0] error_im;

  assign error_re = saturate16((33'(product_0) + 33'sd16384) >>> 15);
  assign error_im = saturate16((33'(product_1) + 33'sd16384) >>> 15);

  always_ff @(posedge error_clk) begin
    if (clear_start) begin
      for (int s = 0; s < STREAMS; s++) begin
        error[s] <= '0;
      end
    end else if (valid_at[8]) begin
      error[stream_at[8]] <= {error_re, error_im};
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : gen_error
    assign cm_e[32*s +: 32] = error[s];
  end

  // STAGE 9: RECIPROCAL CAPTURE
  logic [4:0] shift_at [10:12];                // 22 - z

  always_ff @(posedge clk) begin
    shift_at[10] <= 5'd22 - recip_l_shift;
    shift_at[11] <= shift_at[10];
    shift_at[12] <= shift_at[11];
  end

  // STAGE 12: SCALE
  // The shift by 23 - z is split into a floor shift by 22 - z here and a final halving with rounding in stage 13;
  // z is at most 19 because the reciprocal floors its input.
  logic signed [32:0] mpx_floor;
  logic [15:0]        quality_out;

  always_ff @(posedge clk) begin
    mpx_floor <= product_2 >>> shift_at[12];
    quality_out <= quality[stream_at[12]];
  end

  // STAGE 13: ROUND, SATURATE AND WRITE
  logic signed [32:0] mpx_rounded;

  assign mpx_rounded = (mpx_floor + 33'sd1) >>> 1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_wr_en <= 1'b0;
    end else begin
      out_wr_en <= valid_at[13];
    end
  end

  always_ff @(posedge clk) begin
    out_wr_addr <= {4'b0, period_parity, stream_at[13]};
    out_wr_data <= {saturate16(mpx_rounded), quality_out};
  end

  function automatic logic signed [15:0] saturate16(input logic signed [32:0] value);
    if (value > 33'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -33'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

endmodule
