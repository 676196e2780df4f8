// Lattice lane: one stage update every four cycles for the streams it holds, with its three context banks.
module mpc_lane
  import mpc_pkg::*;
#(
  parameter int LANE = 0,
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // SAMPLE DELIVERY AND ISSUE
  input  logic        load_valid,
  input  logic [1:0]  load_slot,
  input  logic [31:0] load_x,
  input  logic [31:0] load_e,
  input  logic        fetch_valid,      // three cycles before the issue
  input  logic [1:0]  fetch_slot,
  input  logic [3:0]  fetch_stage,
  input  logic        clear_start,

  // RECIPROCAL UNIT
  output logic        recip_l_valid,
  output logic [31:0] recip_l_operand,
  output logic        recip_s_valid,
  output logic [31:0] recip_s_operand,
  input  logic [15:0] recip_l_mant,
  input  logic [4:0]  recip_l_shift,
  input  logic [15:0] recip_s_mant,
  input  logic [4:0]  recip_s_shift,

  // RESULT
  output logic        result_valid,
  output logic [2:0]  result_stream,
  output logic [31:0] result_y,

  // MEMORY BIST
  input  logic        bist_clk,
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_expect,
  input  logic        bist_compare_a,
  input  logic        bist_compare_b,
  input  logic        bist_clear,
  output logic [2:0]  bist_fail         // R, E, L
);

  localparam int SLOTS = (STREAMS - LANE + LANES - 1) / LANES;
  localparam int SLOT_BITS = (SLOTS > 2) ? 2 : 1;
  localparam int LAST = 20;             // last position of an issue in the pipeline
  localparam int CLEAR_WORDS = 128;

  function automatic logic [15:0] saturate(logic signed [35:0] value);
    if (value > 36'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -36'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [31:0] saturate_unsigned(logic [32:0] value);
    return value[32] ? 32'hFFFF_FFFF : value[31:0];
  endfunction

  // ISSUE PIPELINE
  // Position p holds the issue whose relative cycle is p. Issues of one lane are four cycles apart, so two
  // positions can hold issues at once only when they are equal modulo 4. Every shared register and port
  // below is used at positions that differ modulo 4.
  logic [LAST:-2] valid_at;
  logic [1:0]     slot_at [-2:LAST];
  logic [3:0]     stage_at [-2:LAST];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_at <= '0;
    end else begin
      valid_at <= {valid_at[LAST-1:-2], fetch_valid & ~bist_en};
    end
  end

  always_ff @(posedge clk) begin
    slot_at[-2] <= fetch_slot;
    stage_at[-2] <= fetch_stage;
    for (int position = -1; position <= LAST; position++) begin
      slot_at[position] <= slot_at[position - 1];
      stage_at[position] <= stage_at[position - 1];
    end
  end

  function automatic logic [7:0] context_address(int position, logic word);
    return {1'b0, slot_at[position], stage_at[position], word};
  endfunction

  // BANK PORTS
  logic        reflection_read;
  logic [7:0]  reflection_read_address;
  logic [31:0] reflection_data;
  logic        reflection_write;
  logic [7:0]  reflection_write_address;
  logic [31:0] reflection_write_data;
  logic        energy_read;
  logic [7:0]  energy_read_address;
  logic [31:0] energy_data;
  logic        energy_write;
  logic [7:0]  energy_write_address;
  logic [31:0] energy_write_data;
  logic        ladder_read;
  logic [7:0]  ladder_read_address;
  logic [31:0] ladder_data;
  logic        ladder_write;
  logic [7:0]  ladder_write_address;
  logic [31:0] ladder_write_data;

  // CONTEXT READS
  // A read address is registered one cycle before the read, and the data arrive two cycles after it.
  // R: kb at 1 and 18, kf at 3 and 16. E: B at -1, F at 0. L: bd at 3, w at 6.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reflection_read <= 1'b0;
      energy_read <= 1'b0;
      ladder_read <= 1'b0;
    end else begin
      reflection_read <= valid_at[0] | valid_at[2] | valid_at[15] | valid_at[17];
      energy_read <= valid_at[-2] | valid_at[-1];
      ladder_read <= valid_at[2] | valid_at[5];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_at[0]) begin
      reflection_read_address <= context_address(0, 1'b1);
    end else if (valid_at[2]) begin
      reflection_read_address <= context_address(2, 1'b0);
    end else if (valid_at[15]) begin
      reflection_read_address <= context_address(15, 1'b0);
    end else if (valid_at[17]) begin
      reflection_read_address <= context_address(17, 1'b1);
    end

    if (valid_at[-2]) begin
      energy_read_address <= context_address(-2, 1'b1);
    end else if (valid_at[-1]) begin
      energy_read_address <= context_address(-1, 1'b0);
    end

    if (valid_at[2]) begin
      ladder_read_address <= context_address(2, 1'b1);
    end else if (valid_at[5]) begin
      ladder_read_address <= context_address(5, 1'b0);
    end
  end

  // LOOP STATE
  logic [31:0] slot_f [SLOTS];
  logic [31:0] slot_b [SLOTS];
  logic [15:0] slot_g [SLOTS];
  logic [31:0] slot_y [SLOTS];
  logic [31:0] slot_e [SLOTS];

  logic [31:0] forward_next;            // f1
  logic [31:0] backward_next;           // b1
  logic [31:0] ladder_cmac_result;
  logic [15:0] conversion_next;         // g1

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (load_valid && load_slot == 2'(slot)) begin
        slot_f[slot] <= load_x;
        slot_b[slot] <= load_x;
        slot_g[slot] <= G_ONE;
        slot_y[slot] <= '0;
        slot_e[slot] <= load_e;
      end else begin
        if (valid_at[8] && slot_at[8] == 2'(slot)) begin
          slot_b[slot] <= backward_next;
        end
        if (valid_at[10] && slot_at[10] == 2'(slot)) begin
          slot_y[slot] <= ladder_cmac_result;
        end
        if (valid_at[11] && slot_at[11] == 2'(slot)) begin
          slot_f[slot] <= forward_next;
        end
        if (valid_at[12] && slot_at[12] == 2'(slot)) begin
          slot_g[slot] <= conversion_next;
        end
      end
    end
  end

  // Loop state reads. Operands and accumulators are taken from the slots into registers a cycle before
  // their use, so that the multiply and accumulate cycles start from registers. Old f and b stay in the slot
  // until 11 and 8, after their last use.
  logic [31:0] held_f;                  // f for 0 and 11
  logic [31:0] held_b;                  // b for 0, b1 for 11
  logic [31:0] held_cmac_a;             // e for 6
  logic [31:0] held_cmac_b;             // f for 3, b for 8
  logic [31:0] held_accumulator;        // f for 7, y for 10
  logic [15:0] held_conversion;         // g for 5, 11 and 12
  logic [31:0] write_b;                 // b at 3

  function automatic logic [SLOT_BITS-1:0] slot_at_position(int position);
    return slot_at[position][SLOT_BITS-1:0];
  endfunction

  always_ff @(posedge clk) begin
    if (valid_at[-1]) begin
      held_f <= slot_f[slot_at_position(-1)];
      held_b <= slot_b[slot_at_position(-1)];
    end else if (valid_at[10]) begin
      held_f <= slot_f[slot_at_position(10)];
      held_b <= slot_b[slot_at_position(10)];
    end

    if (valid_at[5]) begin
      held_cmac_a <= slot_e[slot_at_position(5)];
    end

    if (valid_at[2]) begin
      held_cmac_b <= slot_f[slot_at_position(2)];
    end else if (valid_at[7]) begin
      held_cmac_b <= slot_b[slot_at_position(7)];
    end

    if (valid_at[6]) begin
      held_accumulator <= slot_f[slot_at_position(6)];
    end else if (valid_at[9]) begin
      held_accumulator <= slot_y[slot_at_position(9)];
    end

    if (valid_at[4]) begin
      held_conversion <= slot_g[slot_at_position(4)];
    end else if (valid_at[10]) begin
      held_conversion <= slot_g[slot_at_position(10)];
    end else if (valid_at[11]) begin
      held_conversion <= slot_g[slot_at_position(11)];
    end
  end

  assign write_b = slot_b[slot_at_position(3)];

  // ENERGY UPDATE
  logic [31:0] backward_decay;
  logic [31:0] forward_decay;
  logic [31:0] backward_power;          // pb
  logic [31:0] forward_power;           // pf
  logic [31:0] backward_energy;         // Bn
  logic [31:0] forward_energy;          // Fn

  always_ff @(posedge clk) begin
    if (valid_at[1]) begin
      backward_decay <= energy_data - (energy_data >> LAMBDA_SHIFT);
    end
    if (valid_at[2]) begin
      forward_decay <= energy_data - (energy_data >> LAMBDA_SHIFT);
    end
  end

  assign backward_energy = saturate_unsigned(33'(backward_decay) + 33'(backward_power >> 6));
  assign forward_energy = saturate_unsigned(33'(forward_decay) + 33'(forward_power >> 6));

  // RECIPROCAL OPERANDS
  // Operands are zero outside their cycle because the unit ORs the requests of all lanes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recip_l_valid <= 1'b0;
      recip_s_valid <= 1'b0;
    end else begin
      recip_l_valid <= valid_at[3];
      recip_s_valid <= valid_at[3];
    end
  end

  always_ff @(posedge clk) begin
    recip_l_operand <= valid_at[3] ? backward_energy : '0;
    recip_s_operand <= valid_at[3] ? forward_energy : '0;
  end

  // BACKWARD ENERGY RATIO
  // hb needs zB before the reciprocal returns, so the lane counts the leading zeros of Bn itself.
  logic [4:0]  backward_zeros;
  logic [15:0] backward_ratio;          // hb

  mpc_energy_shift backward_shift_count (
    .energy(recip_l_operand),
    .shift(backward_zeros)
  );

  always_ff @(posedge clk) begin
    backward_ratio <= 16'(((backward_power >> 6) << backward_zeros) >> 16);
  end

  // RECIPROCAL RESULTS
  logic [15:0] backward_mant;           // mB
  logic [15:0] forward_mant;            // mF
  logic [4:0]  backward_shift;          // zB
  logic [4:0]  forward_shift;           // zF
  logic [4:0]  backward_shift_held;
  logic [4:0]  forward_shift_held;

  always_ff @(posedge clk) begin
    if (valid_at[9]) begin
      backward_mant <= recip_l_mant;
      backward_shift <= recip_l_shift;
      forward_mant <= recip_s_mant;
      forward_shift <= recip_s_shift;
    end
    if (valid_at[13]) begin
      backward_shift_held <= backward_shift;
      forward_shift_held <= forward_shift;
    end
  end

  // REAL MULTIPLY-ADD
  // g * hb at 5, gh * mB at 10, g * mB at 11, g * mF at 12.
  logic [15:0]        conversion_drop;  // gh
  logic [15:0]        backward_step;    // sB
  logic [15:0]        real_a;
  logic [15:0]        real_b;
  logic signed [33:0] real_product;
  logic [15:0]        real_high;

  always_comb begin
    real_a = valid_at[10] ? conversion_drop : held_conversion;
    if (valid_at[5]) begin
      real_b = backward_ratio;
    end else if (valid_at[12]) begin
      real_b = forward_mant;
    end else begin
      real_b = backward_mant;
    end
  end

  mpc_pipe_mul #(.A_WIDTH(17), .B_WIDTH(17)) real_multiply (
    .clk(clk),
    .a($signed({1'b0, real_a})),
    .b($signed({1'b0, real_b})),
    .product(real_product)
  );

  assign real_high = real_product[31:16];

  logic unused_real_bits;
  assign unused_real_bits = ^{real_product[33:32], real_product[14:0]};

  // gh and the product under g1 never exceed 16 bits because g never exceeds 0x8000.
  always_ff @(posedge clk) begin
    if (valid_at[7]) begin
      conversion_drop <= real_product[30:15];
    end
    if (valid_at[13]) begin
      backward_step <= real_high;
    end
  end

  assign conversion_next = (real_high > held_conversion) ? 16'd0 : held_conversion - real_high;

  // ACCUMULATING COMPLEX MULTIPLIER
  // kb * f at 3, kf * bd at 5, e * conj(bd) at 6, w * b at 8; results two cycles later.
  logic [31:0] delayed_backward;        // bd, held from 5 to 9
  logic [31:0] ladder_cmac_a;
  logic [31:0] ladder_cmac_b;
  logic [31:0] ladder_cmac_accumulator;

  always_comb begin
    if (valid_at[6]) begin
      ladder_cmac_a = held_cmac_a;
      ladder_cmac_b = delayed_backward;
    end else if (valid_at[8]) begin
      ladder_cmac_a = ladder_data;
      ladder_cmac_b = held_cmac_b;
    end else if (valid_at[3]) begin
      ladder_cmac_a = reflection_data;
      ladder_cmac_b = held_cmac_b;
    end else begin
      ladder_cmac_a = reflection_data;
      ladder_cmac_b = ladder_data;
    end

    ladder_cmac_accumulator = (valid_at[7] | valid_at[10]) ? held_accumulator : ladder_data;
  end

  mpc_cmac ladder_cmac (
    .clk(clk),
    .a(ladder_cmac_a),
    .b(ladder_cmac_b),
    .ladder_output(valid_at[10]),
    .ladder_update(valid_at[8]),
    .accumulator(ladder_cmac_accumulator),
    .result(ladder_cmac_result)
  );

  always_ff @(posedge clk) begin
    if (valid_at[5]) begin
      backward_next <= ladder_cmac_result;
      delayed_backward <= ladder_data;
    end
    if (valid_at[7]) begin
      forward_next <= ladder_cmac_result;
    end
  end

  // PRODUCT MULTIPLIER
  // mag2(b) and mag2(f) at 0, f1 * conj(bd) at 9, b1 * conj(f) at 11, Pf * sB and Pb * sF at 14.
  logic [31:0]        forward_correlation;    // Pf
  logic [31:0]        backward_correlation;   // Pb
  logic [15:0]        product_a [4];
  logic [16:0]        product_b_operand [4];
  logic signed [32:0] product [4];

  always_comb begin
    if (valid_at[0]) begin
      product_a = '{held_b[31:16], held_b[15:0], held_f[31:16], held_f[15:0]};
      product_b_operand = '{17'(signed'(held_b[31:16])), 17'(signed'(held_b[15:0])),
                            17'(signed'(held_f[31:16])), 17'(signed'(held_f[15:0]))};
    end else if (valid_at[9]) begin
      product_a = '{forward_next[31:16], forward_next[15:0], forward_next[31:16], forward_next[15:0]};
      product_b_operand = '{17'(signed'(delayed_backward[31:16])), 17'(signed'(delayed_backward[15:0])),
                            17'(signed'(delayed_backward[15:0])), 17'(signed'(delayed_backward[31:16]))};
    end else if (valid_at[11]) begin
      product_a = '{held_b[31:16], held_b[15:0], held_b[31:16], held_b[15:0]};
      product_b_operand = '{17'(signed'(held_f[31:16])), 17'(signed'(held_f[15:0])),
                            17'(signed'(held_f[15:0])), 17'(signed'(held_f[31:16]))};
    end else begin
      product_a = '{forward_correlation[31:16], forward_correlation[15:0],
                    backward_correlation[31:16], backward_correlation[15:0]};
      product_b_operand = '{{1'b0, backward_step}, {1'b0, backward_step},
                            {1'b0, real_high}, {1'b0, real_high}};
    end
  end

  for (genvar index = 0; index < 4; index++) begin : product_multiply
    mpc_pipe_mul #(.A_WIDTH(16), .B_WIDTH(17)) multiply (
      .clk(clk),
      .a(product_a[index]),
      .b(product_b_operand[index]),
      .product(product[index])
    );
  end

  // Products 0 and 1 form the real part, 2 and 3 the imaginary part. The energies at 2 are plain sums,
  // the correlations at 11 and 13 are rnd(p0 + p1, 15) and rnd(p3 - p2, 15).
  logic               energy_sums;
  logic signed [34:0] product_sum_re;
  logic signed [34:0] product_sum_im;
  logic [31:0]        correlation;

  always_comb begin
    energy_sums = valid_at[2];
    product_sum_re = 35'(product[0]) + 35'(product[1]) + (energy_sums ? 35'sd0 : 35'sd16384);
    if (energy_sums) begin
      product_sum_im = 35'(product[2]) + 35'(product[3]);
    end else begin
      product_sum_im = 35'(product[3]) + ~35'(product[2]) + 35'sd16385;
    end
    correlation = {saturate(36'(product_sum_re >>> 15)), saturate(36'(product_sum_im >>> 15))};
  end

  always_ff @(posedge clk) begin
    if (valid_at[2]) begin
      backward_power <= product_sum_re[31:0];
      forward_power <= product_sum_im[31:0];
    end
    if (valid_at[11]) begin
      forward_correlation <= correlation;
    end
    if (valid_at[13]) begin
      backward_correlation <= correlation;
    end
  end

  // REFLECTION UPDATE
  // k - rnd(p, s) = (2k - (p >>> (s - 1))) >>> 1, with s - 1 = 21 - z. The shifts run at 16, the
  // subtractions at 18 (kf) and 20 (kb) with the coefficient read again from bank R.
  logic signed [30:0] forward_quotient [2];
  logic signed [30:0] backward_quotient [2];
  logic [4:0]         forward_step_shift;
  logic [4:0]         backward_step_shift;
  logic [31:0]        reflection_next;
  logic signed [30:0] reflection_quotient [2];

  assign backward_step_shift = 5'd21 - backward_shift_held;
  assign forward_step_shift = 5'd21 - forward_shift_held;

  always_ff @(posedge clk) begin
    if (valid_at[16]) begin
      forward_quotient[0] <= 31'(product[0] >>> backward_step_shift);
      forward_quotient[1] <= 31'(product[1] >>> backward_step_shift);
      backward_quotient[0] <= 31'(product[2] >>> forward_step_shift);
      backward_quotient[1] <= 31'(product[3] >>> forward_step_shift);
    end
  end

  always_comb begin
    reflection_quotient = valid_at[18] ? forward_quotient : backward_quotient;
    reflection_next = {
      saturate((36'(signed'(reflection_data[31:16])) * 2 - 36'(reflection_quotient[0])) >>> 1),
      saturate((36'(signed'(reflection_data[15:0])) * 2 - 36'(reflection_quotient[1])) >>> 1)
    };
  end

  // CONTEXT WRITES
  // The clear pass writes every address of the three banks, including the unused stages 12 to 15.
  logic                         clear_active;
  logic [$clog2(CLEAR_WORDS)-1:0] clear_count;
  logic                         clear_word;
  logic [3:0]                   clear_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
    end else if (clear_count == '1) begin
      clear_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      clear_count <= '0;
    end else if (clear_active) begin
      clear_count <= clear_count + 1'b1;
    end
  end

  assign clear_word = clear_count[0];
  assign clear_stage = clear_count[4:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reflection_write <= 1'b0;
      energy_write <= 1'b0;
      ladder_write <= 1'b0;
    end else begin
      reflection_write <= clear_active | valid_at[18] | valid_at[20];
      energy_write <= clear_active | valid_at[3] | valid_at[4];
      ladder_write <= clear_active | valid_at[3] | valid_at[8];
    end
  end

  always_ff @(posedge clk) begin
    if (clear_active) begin
      reflection_write_address <= {1'b0, clear_count};
      reflection_write_data <= '0;
    end else if (valid_at[18]) begin
      reflection_write_address <= context_address(18, 1'b0);
      reflection_write_data <= reflection_next;
    end else begin
      reflection_write_address <= context_address(20, 1'b1);
      reflection_write_data <= reflection_next;
    end

    if (clear_active) begin
      energy_write_address <= {1'b0, clear_count};
      energy_write_data <= ENERGY_INIT;
    end else if (valid_at[3]) begin
      energy_write_address <= context_address(3, 1'b1);
      energy_write_data <= backward_energy;
    end else begin
      energy_write_address <= context_address(4, 1'b0);
      energy_write_data <= recip_s_operand;
    end

    if (clear_active) begin
      ladder_write_address <= {1'b0, clear_count};
      ladder_write_data <= (clear_stage == 4'd0 && !clear_word) ? {W0_INIT, 16'h0000} : '0;
    end else if (valid_at[3]) begin
      ladder_write_address <= context_address(3, 1'b1);
      ladder_write_data <= write_b;
    end else begin
      ladder_write_address <= context_address(8, 1'b0);
      ladder_write_data <= ladder_cmac_result;
    end
  end

  // RESULT
  // The ladder sum of stage 11 leaves at 11. The outputs are zero otherwise because the lanes share a bus.
  logic result_now;

  assign result_now = valid_at[10] && stage_at[10] == 4'(STAGES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_now;
    end
  end

  always_ff @(posedge clk) begin
    result_stream <= result_now ? 3'(LANE + LANES * 32'(slot_at[10])) : 3'd0;
    result_y <= result_now ? ladder_cmac_result : '0;
  end

  // BANKS
  // Port A only reads and port B only writes.
  logic [31:0] unused_reflection_b_dout;
  logic [31:0] unused_energy_b_dout;
  logic [31:0] unused_ladder_b_dout;

  mpc_sram_2p reflection_bank (
    .a_clk(clk), .a_men(reflection_read), .a_wen(1'b0), .a_ren(reflection_read),
    .a_addr(reflection_read_address), .a_din('0), .a_dout(reflection_data),
    .b_clk(clk), .b_men(reflection_write), .b_wen(reflection_write), .b_ren(1'b0),
    .b_addr(reflection_write_address), .b_din(reflection_write_data), .b_dout(unused_reflection_b_dout),
    .test_mode(test_mode),
    .bist_clk(bist_clk), .bist_en(bist_en),
    .bist_a_men(bist_a_men), .bist_a_wen(bist_a_wen), .bist_a_ren(bist_a_ren),
    .bist_b_men(bist_b_men), .bist_b_wen(bist_b_wen), .bist_b_ren(bist_b_ren),
    .bist_addr(bist_addr), .bist_din(bist_din), .bist_expect(bist_expect),
    .bist_compare_a(bist_compare_a), .bist_compare_b(bist_compare_b), .bist_clear(bist_clear),
    .bist_fail(bist_fail[0])
  );

  mpc_sram_2p energy_bank (
    .a_clk(clk), .a_men(energy_read), .a_wen(1'b0), .a_ren(energy_read),
    .a_addr(energy_read_address), .a_din('0), .a_dout(energy_data),
    .b_clk(clk), .b_men(energy_write), .b_wen(energy_write), .b_ren(1'b0),
    .b_addr(energy_write_address), .b_din(energy_write_data), .b_dout(unused_energy_b_dout),
    .test_mode(test_mode),
    .bist_clk(bist_clk), .bist_en(bist_en),
    .bist_a_men(bist_a_men), .bist_a_wen(bist_a_wen), .bist_a_ren(bist_a_ren),
    .bist_b_men(bist_b_men), .bist_b_wen(bist_b_wen), .bist_b_ren(bist_b_ren),
    .bist_addr(bist_addr), .bist_din(bist_din), .bist_expect(bist_expect),
    .bist_compare_a(bist_compare_a), .bist_compare_b(bist_compare_b), .bist_clear(bist_clear),
    .bist_fail(bist_fail[1])
  );

  mpc_sram_2p ladder_bank (
    .a_clk(clk), .a_men(ladder_read), .a_wen(1'b0), .a_ren(ladder_read),
    .a_addr(ladder_read_address), .a_din('0), .a_dout(ladder_data),
    .b_clk(clk), .b_men(ladder_write), .b_wen(ladder_write), .b_ren(1'b0),
    .b_addr(ladder_write_address), .b_din(ladder_write_data), .b_dout(unused_ladder_b_dout),
    .test_mode(test_mode),
    .bist_clk(bist_clk), .bist_en(bist_en),
    .bist_a_men(bist_a_men), .bist_a_wen(bist_a_wen), .bist_a_ren(bist_a_ren),
    .bist_b_men(bist_b_men), .bist_b_wen(bist_b_wen), .bist_b_ren(bist_b_ren),
    .bist_addr(bist_addr), .bist_din(bist_din), .bist_expect(bist_expect),
    .bist_compare_a(bist_compare_a), .bist_compare_b(bist_compare_b), .bist_clear(bist_clear),
    .bist_fail(bist_fail[2])
  );

endmodule
