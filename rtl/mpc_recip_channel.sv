// One reciprocal channel: normalization, seed table and linear interpolation in four register stages.
module mpc_recip_channel
  import mpc_pkg::ENERGY_FLOOR;
(
  input  logic        clk,
  input  logic        operand_valid,
  input  logic [31:0] operand,
  output logic        result_valid,
  output logic [15:0] mant,
  output logic [4:0]  shift
);

  // SEED TABLE
  // S[i] = min(65535, round(2^22 / (64 + i))), D[i] = S[i] - S[i+1] with S[64] = 32768.
  function automatic logic [63:0][15:0] seed_table();
    int rounded;
    for (int index = 0; index < 64; index++) begin
      rounded = ((1 << 23) / (64 + index) + 1) / 2;
      seed_table[index] = (rounded > 65535) ? 16'hFFFF : 16'(rounded);
    end
  endfunction

  function automatic logic [63:0][9:0] slope_table();
    logic [64:0][15:0] seed;
    seed = {16'h8000, seed_table()};
    for (int index = 0; index < 64; index++) begin
      slope_table[index] = 10'(seed[index] - seed[index + 1]);
    end
  endfunction

  localparam logic [63:0][15:0] SEED = seed_table();
  localparam logic [63:0][9:0] SLOPE = slope_table();

  // INPUT REGISTER
  logic        input_valid;
  logic [31:0] input_energy;

  always_ff @(posedge clk) begin
    input_valid <= operand_valid;
    input_energy <= operand;
  end

  // STAGE 1: FLOOR AND LEADING ZEROS
  logic [31:0] floored;
  logic [4:0]  leading_zeros;
  logic        count_valid;
  logic [31:0] count_energy;
  logic [4:0]  count_shift;

  assign floored = (input_energy < ENERGY_FLOOR) ? ENERGY_FLOOR : input_energy;

  mpc_energy_shift energy_shift (
    .energy(input_energy),
    .shift(leading_zeros)
  );

  always_ff @(posedge clk) begin
    count_valid <= input_valid;
    count_energy <= floored;
    count_shift <= leading_zeros;
  end

  // STAGE 2: NORMALIZATION
  logic [15:0] normal_bits;             // n[30:15]
  logic        normal_valid;
  logic [5:0]  normal_index;
  logic [9:0]  normal_fraction;
  logic [4:0]  normal_shift;

  assign normal_bits = 16'((count_energy << count_shift) >> 15);

  always_ff @(posedge clk) begin
    normal_valid <= count_valid;
    normal_index <= normal_bits[15:10];
    normal_fraction <= normal_bits[9:0];
    normal_shift <= count_shift;
  end

  // STAGE 3: TABLE AND SLOPE PRODUCT
  logic        table_valid;
  logic [15:0] table_seed;
  logic [9:0]  table_correction;
  logic [4:0]  table_shift;
  logic [9:0]  slope_correction;

  assign slope_correction = 10'((20'(SLOPE[normal_index]) * 20'(normal_fraction)) >> 10);

  always_ff @(posedge clk) begin
    table_valid <= normal_valid;
    table_seed <= SEED[normal_index];
    table_correction <= slope_correction;
    table_shift <= normal_shift;
  end

  // STAGE 4: INTERPOLATION
  always_ff @(posedge clk) begin
    result_valid <= table_valid;
    mant <= table_seed - 16'(table_correction);
    shift <= table_shift;
  end

endmodule
