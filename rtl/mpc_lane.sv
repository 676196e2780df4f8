// Lattice lane: one stage update every four cycles for the streams it holds, with its three context banks.
module mpc_lane
  import mpc_pkg::*;
#(
  parameter int LANE = 0,
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        side_clk,          // the same clock as clk, through another shift group's tree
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
  localparam int LAST = 23;             // last position of an issue in the pipeline
  localparam int CLEAR_WORDS = 128;

  // The range test needs no comparator: a value fits 16 bits when its bits from 15 up are all equal.
  function automatic logic [15:0] saturate(logic signed [35:0] value);
    if (value[35:15] == '0 || value[35:15] == '1) begin
      return value[15:0];
    end
    return value[35] ? 16'h8000 : 16'h7FFF;
  endfunction

  function automatic logic [31:0] saturate_unsigned(logic [32:0] value);
    return value[32] ? 32'hFFFF_FFFF : value[31:0];
  endfunction

  function automatic logic [15:0] half(logic [31:0] word, bit imaginary);
    return imaginary ? word[15:0] : word[31:16];
  endfunction

  // ISSUE PIPELINE
  // Position p holds the issue whose relative cycle is p. Issues of one lane are four cycles apart, so two
  // positions can hold issues at once only when they are equal modulo 4. Every shared register and port
  // below is used at positions that differ modulo 4.
  // Select and load flops of wide operand groups are copied per group. Their blocks carry keep attributes,
  // because synthesis otherwise merges flops with equal inputs back into one net of a few hundred loads.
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

  // One-hot slot of the issue at a position, zero when the position is empty.
  function automatic logic [SLOTS-1:0] slot_select(int position);
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_select[slot] = valid_at[position] && slot_at[position] == 2'(slot);
    end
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
  // R: kb at 1 and 19, kf at 2 and 16. E: B at -1, F at 0. L: bd at 2, w at 4.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reflection_read <= 1'b0;
      energy_read <= 1'b0;
      ladder_read <= 1'b0;
    end else begin
      reflection_read <= valid_at[0] | valid_at[1] | valid_at[15] | valid_at[18];
      energy_read <= valid_at[-2] | valid_at[-1];
      ladder_read <= valid_at[1] | valid_at[3];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_at[0]) begin
      reflection_read_address <= context_address(0, 1'b1);
    end else if (valid_at[1]) begin
      reflection_read_address <= context_address(1, 1'b0);
    end else if (valid_at[15]) begin
      reflection_read_address <= context_address(15, 1'b0);
    end else if (valid_at[18]) begin
      reflection_read_address <= context_address(18, 1'b1);
    end

    if (valid_at[-2]) begin
      energy_read_address <= context_address(-2, 1'b1);
    end else if (valid_at[-1]) begin
      energy_read_address <= context_address(-1, 1'b0);
    end

    if (valid_at[1]) begin
      ladder_read_address <= context_address(1, 1'b1);
    end else if (valid_at[3]) begin
      ladder_read_address <= context_address(3, 1'b0);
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

  logic [31:0] write_b;                 // b at 3

  always_comb begin
    write_b = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_at[3] == 2'(slot)) begin
        write_b = slot_b[slot];
      end
    end
  end

  // ENERGY UPDATE
  logic [31:0] backward_decay;
  logic [31:0] forward_decay;
  logic [31:0] backward_power;          // pb
  logic [31:0] forward_power;           // pf
  logic [31:0] backward_energy;         // Bn
  logic [31:0] forward_energy;          // Fn

  logic forward_decay_load;
  logic backward_power_load;
  logic forward_power_load;

  (* keep *) always_ff @(posedge clk) begin
    forward_decay_load <= valid_at[1];
    backward_power_load <= valid_at[1];
    forward_power_load <= valid_at[1];
  end

  always_ff @(posedge clk) begin
    if (valid_at[1]) begin
      backward_decay <= energy_data - (energy_data >> LAMBDA_SHIFT);
    end
    if (forward_decay_load) begin
      forward_decay <= energy_data - (energy_data >> LAMBDA_SHIFT);
    end
  end

  assign backward_energy = saturate_unsigned(33'(backward_decay) + 33'(backward_power >> 6));
  assign forward_energy = saturate_unsigned(33'(forward_decay) + 33'(forward_power >> 6));

  // RECIPROCAL OPERANDS
  // Operands are zero outside their cycle because the unit ORs the requests of all lanes.
  logic recip_load;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      recip_l_valid <= 1'b0;
      recip_s_valid <= 1'b0;
      recip_load <= 1'b0;
    end else begin
      recip_l_valid <= valid_at[3];
      recip_s_valid <= valid_at[3];
      recip_load <= valid_at[2];
    end
  end

  always_ff @(posedge clk) begin
    recip_l_operand <= recip_load ? backward_energy : '0;
    recip_s_operand <= recip_load ? forward_energy : '0;
  end

  // The E writes take Bn and Fn from these registers, so that the energy sums drive nothing else.
  logic [31:0] forward_energy_held;
  logic        forward_energy_load;

  (* keep *) always_ff @(posedge clk) begin
    forward_energy_load <= valid_at[3];
  end

  always_ff @(posedge clk) begin
    if (forward_energy_load) begin
      forward_energy_held <= recip_s_operand;
    end
  end

  // BACKWARD ENERGY RATIO
  // hb needs zB before the reciprocal returns, so the lane counts the leading zeros of Bn itself.
  logic [4:0]  backward_zeros;
  logic [15:0] backward_ratio;          // hb

  mpc_energy_shift backward_shift_count (
    .energy(recip_l_operand),
    .shift(backward_zeros)
  );

  assign backward_ratio = 16'(((backward_power >> 6) << backward_zeros) >> 16);

  // RECIPROCAL RESULTS
  logic [15:0] forward_mant;            // mF
  logic [4:0]  backward_shift;          // zB
  logic [4:0]  forward_shift;           // zF

  always_ff @(posedge clk) begin
    if (valid_at[9]) begin
      forward_mant <= recip_s_mant;
      backward_shift <= recip_l_shift;
      forward_shift <= recip_s_shift;
    end
  end

  // REAL MULTIPLY-ADD
  // g * hb at 5, gh * mB at 10, g * mB at 11, g * mF at 12. Every operand is loaded into a register in the
  // cycle before its issue, by select flops of its own. mB goes straight from the unit's broadcast into the
  // operand register and stays there for 11.
  logic [SLOTS-1:0]   real_select_conversion;
  logic               real_select_drop;
  logic               real_select_ratio;
  logic               real_select_recip;
  logic               real_select_forward;
  logic [15:0]        real_a;
  logic [15:0]        real_b;
  logic [15:0]        real_conversion;
  logic [15:0]        conversion_drop;  // gh
  logic [15:0]        backward_step;    // sB
  logic signed [33:0] real_product;
  logic [15:0]        real_high;

  (* keep *) always_ff @(posedge clk) begin
    real_select_conversion <= slot_select(3) | slot_select(9) | slot_select(10);
    real_select_drop <= valid_at[8];
  end

  (* keep *) always_ff @(posedge clk) begin
    real_select_ratio <= valid_at[3];
    real_select_recip <= valid_at[8];
    real_select_forward <= valid_at[10];
  end

  always_comb begin
    real_conversion = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      real_conversion |= real_select_conversion[slot] ? slot_g[slot] : '0;
    end
  end

  always_ff @(posedge clk) begin
    real_a <= real_conversion | (real_select_drop ? conversion_drop : '0);
    if (real_select_ratio) begin
      real_b <= backward_ratio;
    end else if (real_select_recip) begin
      real_b <= recip_l_mant;
    end else if (real_select_forward) begin
      real_b <= forward_mant;
    end
  end

  mpc_pipe_mul #(.A_WIDTH(17), .B_WIDTH(17)) real_multiply (
    .clk(side_clk),
    .a($signed({1'b0, real_a})),
    .b($signed({1'b0, real_b})),
    .product(real_product)
  );

  assign real_high = real_product[31:16];

  logic unused_real_bits;
  assign unused_real_bits = ^{real_product[33:32], real_product[14:0]};

  // gh and the product under g1 never exceed 16 bits because g never exceeds 0x8000. The operand register
  // still holds g in 12, when gh * mB returns.
  always_ff @(posedge clk) begin
    if (valid_at[7]) begin
      conversion_drop <= real_product[30:15];
    end
    if (valid_at[13]) begin
      backward_step <= real_high;
    end
  end

  assign conversion_next = (real_high > real_a) ? 16'd0 : real_a - real_high;

  // ACCUMULATING COMPLEX MULTIPLIER
  // kb * f at 4, kf * bd at 5, e * conj(bd) at 6, w * b at 7; results three cycles later. Operands are
  // loaded into registers in the cycle before the issue, the accumulator in the cycle after it.
  logic [31:0]      delayed_backward;   // bd, held from 5 to 8
  logic             cmac_select_reflection;
  logic [SLOTS-1:0] cmac_select_error;
  logic             cmac_select_ladder;
  logic [SLOTS-1:0] cmac_select_forward;
  logic             cmac_select_delayed;
  logic [SLOTS-1:0] cmac_select_backward;
  logic             cmac_select_bd;
  logic             accumulator_select_delayed;
  logic             accumulator_select_ladder;
  logic [SLOTS-1:0] accumulator_select_forward;
  logic [SLOTS-1:0] accumulator_select_output;
  logic [31:0]      cmac_error;
  logic [31:0]      cmac_forward;
  logic [31:0]      cmac_backward;
  logic [31:0]      accumulator_forward;
  logic [31:0]      accumulator_output;
  logic [31:0]      ladder_cmac_a;
  logic [31:0]      ladder_cmac_b;
  logic [31:0]      ladder_cmac_a_copy;
  logic [31:0]      ladder_cmac_b_copy;
  logic [31:0]      ladder_cmac_accumulator;

  (* keep *) always_ff @(posedge clk) begin
    cmac_select_reflection <= valid_at[2] | valid_at[3];
    cmac_select_error <= slot_select(4);
    cmac_select_ladder <= valid_at[5];
  end

  (* keep *) always_ff @(posedge clk) begin
    cmac_select_forward <= slot_select(2);
    cmac_select_bd <= valid_at[3];
    cmac_select_delayed <= valid_at[4];
    cmac_select_backward <= slot_select(5);
  end

  (* keep *) always_ff @(posedge clk) begin
    accumulator_select_delayed <= valid_at[4];
    accumulator_select_forward <= slot_select(5);
    accumulator_select_ladder <= valid_at[6];
    accumulator_select_output <= slot_select(7);
  end

  always_comb begin
    cmac_error = '0;
    cmac_forward = '0;
    cmac_backward = '0;
    accumulator_forward = '0;
    accumulator_output = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      cmac_error |= cmac_select_error[slot] ? slot_e[slot] : '0;
      cmac_forward |= cmac_select_forward[slot] ? slot_f[slot] : '0;
      cmac_backward |= cmac_select_backward[slot] ? slot_b[slot] : '0;
      accumulator_forward |= accumulator_select_forward[slot] ? slot_f[slot] : '0;
      accumulator_output |= accumulator_select_output[slot] ? slot_y[slot] : '0;
    end
  end

  // Two copies of each operand register, so that every operand bit drives the partial products of one
  // multiplier only.
  (* keep *) always_ff @(posedge clk) begin
    ladder_cmac_a <= (cmac_select_reflection ? reflection_data : '0) | cmac_error
                     | (cmac_select_ladder ? ladder_data : '0);
    ladder_cmac_b <= cmac_forward | (cmac_select_bd ? ladder_data : '0)
                     | (cmac_select_delayed ? delayed_backward : '0) | cmac_backward;
    ladder_cmac_a_copy <= (cmac_select_reflection ? reflection_data : '0) | cmac_error
                          | (cmac_select_ladder ? ladder_data : '0);
    ladder_cmac_b_copy <= cmac_forward | (cmac_select_bd ? ladder_data : '0)
                          | (cmac_select_delayed ? delayed_backward : '0) | cmac_backward;
  end

  always_ff @(posedge clk) begin
    ladder_cmac_accumulator <= (accumulator_select_delayed ? delayed_backward : '0) | accumulator_forward
                               | (accumulator_select_ladder ? ladder_cmac_a : '0) | accumulator_output;
  end

  mpc_cmac ladder_cmac (
    .clk(clk),
    .a(ladder_cmac_a),
    .b(ladder_cmac_b),
    .a_copy(ladder_cmac_a_copy),
    .b_copy(ladder_cmac_b_copy),
    .ladder_output(valid_at[7]),
    .ladder_update(valid_at[6]),
    .accumulator(ladder_cmac_accumulator),
    .result(ladder_cmac_result)
  );

  logic delayed_load;
  logic backward_load;
  logic forward_load;

  (* keep *) always_ff @(posedge clk) begin
    delayed_load <= valid_at[3];
    backward_load <= valid_at[6];
    forward_load <= valid_at[7];
  end

  always_ff @(posedge clk) begin
    if (delayed_load) begin
      delayed_backward <= ladder_data;
    end
    if (backward_load) begin
      backward_next <= ladder_cmac_result;
    end
    if (forward_load) begin
      forward_next <= ladder_cmac_result;
    end
  end

  // PRODUCT MULTIPLIER
  // mag2(b) and mag2(f) at 0, f1 * conj(bd) at 9, b1 * conj(f) at 10, Pf * sB and Pb * sF at 15.
  // Products 0 and 1 form the real part, 2 and 3 the imaginary part. Each multiplier has its own operand
  // registers and select flops, which run on side_clk with it.
  logic [31:0]        forward_correlation;    // Pf
  logic [31:0]        backward_correlation;   // Pb
  logic signed [32:0] product [4];

  for (genvar index = 0; index < 4; index++) begin : product_multiply
    localparam bit A_IMAGINARY = index % 2 == 1;
    localparam bit B_IMAGINARY = index == 1 || index == 2;
    localparam bit FORWARD_SQUARE = index >= 2;

    logic [SLOTS-1:0] select_square;
    logic             select_forward;
    logic             select_backward;
    logic [SLOTS-1:0] select_old_forward;
    logic             select_step;
    logic [31:0]      square;
    logic [31:0]      old_forward;
    logic [15:0]      step;
    logic [15:0]      operand_a;
    logic [16:0]      operand_b;

    (* keep *) always_ff @(posedge side_clk) begin
      select_square <= slot_select(-2);
      select_forward <= valid_at[7];
      select_backward <= valid_at[8];
      select_old_forward <= slot_select(8);
      select_step <= valid_at[13];
    end

    always_comb begin
      square = '0;
      old_forward = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        square |= select_square[slot] ? (FORWARD_SQUARE ? slot_f[slot] : slot_b[slot]) : '0;
        old_forward |= select_old_forward[slot] ? slot_f[slot] : '0;
      end
      step = (index < 2) ? backward_step : real_high;
    end

    always_ff @(posedge side_clk) begin
      operand_a <= half(square, A_IMAGINARY)
                   | (select_forward ? half(ladder_cmac_result, A_IMAGINARY) : '0)
                   | (select_backward ? half(backward_next, A_IMAGINARY) : '0)
                   | (select_step ? half((index < 2) ? forward_correlation : backward_correlation,
                                         A_IMAGINARY) : '0);
      operand_b <= 17'(signed'(half(square, A_IMAGINARY)))
                   | (select_forward ? 17'(signed'(half(delayed_backward, B_IMAGINARY))) : '0)
                   | 17'(signed'(half(old_forward, B_IMAGINARY)))
                   | (select_step ? {1'b0, step} : '0);
    end

    mpc_pipe_mul #(.A_WIDTH(16), .B_WIDTH(17)) multiply (
      .clk(side_clk),
      .a(operand_a),
      .b(operand_b),
      .product(product[index])
    );
  end

  // PRODUCT SUMS
  // The energies at 2 are plain sums, the correlations at 11 and 12 are rnd(p0 + p1, 15) and
  // rnd(p3 - p2, 15). Separate adders keep the mode out of the sums.
  logic [31:0]        energy_sum_re;
  logic [31:0]        energy_sum_im;
  logic signed [34:0] correlation_sum_re;
  logic signed [34:0] correlation_sum_im;
  logic [31:0]        correlation;

  always_comb begin
    energy_sum_re = 32'(product[0]) + 32'(product[1]);
    energy_sum_im = 32'(product[2]) + 32'(product[3]);
    correlation_sum_re = 35'(product[0]) + 35'(product[1]) + 35'sd16384;
    correlation_sum_im = 35'(product[3]) + ~35'(product[2]) + 35'sd16385;
    correlation = {saturate(36'(correlation_sum_re >>> 15)), saturate(36'(correlation_sum_im >>> 15))};
  end

  always_ff @(posedge clk) begin
    if (backward_power_load) begin
      backward_power <= energy_sum_re;
    end
    if (forward_power_load) begin
      forward_power <= energy_sum_im;
    end
    if (valid_at[11]) begin
      forward_correlation <= correlation;
    end
    if (valid_at[12]) begin
      backward_correlation <= correlation;
    end
  end

  // REFLECTION UPDATE
  // k - rnd(p, s) = (2k - (p >>> (s - 1))) >>> 1, with s - 1 = 21 - z. The shifts run at 17. The quotient of
  // kf and kf itself, read again from bank R, are registered at 18 and subtracted at 19, those of kb at 21
  // and 22, and each difference is saturated in the cycle after it. The subtraction gets a cycle of its own,
  // because with the quotient select in front of it the path is longer than a cycle at the slow corner.
  logic signed [30:0] quotient [4];
  logic               select_forward_re;
  logic               select_forward_im;
  logic [31:0]        reflection_next;
  logic signed [30:0] reflection_quotient [2];
  logic [31:0]        reflection_held;
  logic signed [31:0] reflection_difference [2];

  for (genvar index = 0; index < 4; index++) begin : quotient_shift
    logic       load_shift;
    logic       load_quotient;
    logic [4:0] step_shift;

    (* keep *) always_ff @(posedge clk) begin
      load_shift <= valid_at[12];
      load_quotient <= valid_at[16];
      if (load_shift) begin
        step_shift <= 5'd21 - ((index < 2) ? backward_shift : forward_shift);
      end
    end

    always_ff @(posedge clk) begin
      if (load_quotient) begin
        quotient[index] <= 31'(product[index] >>> step_shift);
      end
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    select_forward_re <= valid_at[17];
    select_forward_im <= valid_at[17];
  end

  always_ff @(posedge clk) begin
    reflection_quotient[0] <= select_forward_re ? quotient[0] : quotient[2];
    reflection_quotient[1] <= select_forward_im ? quotient[1] : quotient[3];
    reflection_held <= reflection_data;
  end

  always_ff @(posedge clk) begin
    reflection_difference[0] <= 32'(signed'(reflection_held[31:16])) * 2 - 32'(reflection_quotient[0]);
    reflection_difference[1] <= 32'(signed'(reflection_held[15:0])) * 2 - 32'(reflection_quotient[1]);
  end

  assign reflection_next = {
    saturate(36'(reflection_difference[0] >>> 1)),
    saturate(36'(reflection_difference[1] >>> 1))
  };

  // CONTEXT WRITES
  // The clear pass writes every address of the three banks, including the unused stages 12 to 15.
  logic                         clear_active;
  logic                         clear_reflection;
  logic                         clear_energy;
  logic                         clear_ladder;
  logic [$clog2(CLEAR_WORDS)-1:0] clear_count;
  logic                         clear_word;
  logic [3:0]                   clear_stage;

  // One copy of the clear state per bank.
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
      clear_reflection <= 1'b0;
      clear_energy <= 1'b0;
      clear_ladder <= 1'b0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
      clear_reflection <= 1'b1;
      clear_energy <= 1'b1;
      clear_ladder <= 1'b1;
    end else if (clear_count == '1) begin
      clear_active <= 1'b0;
      clear_reflection <= 1'b0;
      clear_energy <= 1'b0;
      clear_ladder <= 1'b0;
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
      reflection_write <= clear_reflection | valid_at[20] | valid_at[23];
      energy_write <= clear_energy | valid_at[4] | valid_at[5];
      ladder_write <= clear_ladder | valid_at[3] | valid_at[9];
    end
  end

  always_ff @(posedge clk) begin
    if (clear_reflection) begin
      reflection_write_address <= {1'b0, clear_count};
      reflection_write_data <= '0;
    end else if (valid_at[20]) begin
      reflection_write_address <= context_address(20, 1'b0);
      reflection_write_data <= reflection_next;
    end else begin
      reflection_write_address <= context_address(23, 1'b1);
      reflection_write_data <= reflection_next;
    end

    if (clear_energy) begin
      energy_write_address <= {1'b0, clear_count};
      energy_write_data <= ENERGY_INIT;
    end else if (valid_at[4]) begin
      energy_write_address <= context_address(4, 1'b1);
      energy_write_data <= recip_l_operand;
    end else begin
      energy_write_address <= context_address(5, 1'b0);
      energy_write_data <= forward_energy_held;
    end

    if (clear_ladder) begin
      ladder_write_address <= {1'b0, clear_count};
      ladder_write_data <= (clear_stage == 4'd0 && !clear_word) ? {W0_INIT, 16'h0000} : '0;
    end else if (valid_at[3]) begin
      ladder_write_address <= context_address(3, 1'b1);
      ladder_write_data <= write_b;
    end else begin
      ladder_write_address <= context_address(9, 1'b0);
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
  // Port A only reads and port B only writes. The banks and the multipliers run on side_clk, which the
  // core takes from another shift group so that the four groups hold nearly equal numbers of flops.
  logic [31:0] unused_reflection_b_dout;
  logic [31:0] unused_energy_b_dout;
  logic [31:0] unused_ladder_b_dout;

  mpc_sram_2p reflection_bank (
    .a_clk(side_clk), .a_men(reflection_read), .a_wen(1'b0), .a_ren(reflection_read),
    .a_addr(reflection_read_address), .a_din('0), .a_dout(reflection_data),
    .b_clk(side_clk), .b_men(reflection_write), .b_wen(reflection_write), .b_ren(1'b0),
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
    .a_clk(side_clk), .a_men(energy_read), .a_wen(1'b0), .a_ren(energy_read),
    .a_addr(energy_read_address), .a_din('0), .a_dout(energy_data),
    .b_clk(side_clk), .b_men(energy_write), .b_wen(energy_write), .b_ren(1'b0),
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
    .a_clk(side_clk), .a_men(ladder_read), .a_wen(1'b0), .a_ren(ladder_read),
    .a_addr(ladder_read_address), .a_din('0), .a_dout(ladder_data),
    .b_clk(side_clk), .b_men(ladder_write), .b_wen(ladder_write), .b_ren(1'b0),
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
