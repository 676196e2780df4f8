// Two-port 256x32 SRAM with registered read data and a BIST comparator.
module mpc_sram_2p #(
  parameter bit A_SHARES_BIST_CLOCK = 1'b1    // a_clk is the same clock as bist_clk
) (
  input  logic        a_clk,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  output logic [31:0] a_dout,

  input  logic        b_clk,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  output logic [31:0] b_dout,

  input  logic        test_mode,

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
  output logic        bist_fail
);

  // MACRO
  logic        a_men_pin;
  logic        b_men_pin;
  logic        bist_a_men_pin;
  logic        bist_b_men_pin;
  logic [31:0] macro_a_dout;
  logic [31:0] macro_b_dout;

  // Scan shifts random data through every address and enable register, so the
  // macros are switched off for the whole of test mode.
  assign a_men_pin = a_men & ~test_mode;
  assign b_men_pin = b_men & ~test_mode;
  assign bist_a_men_pin = bist_a_men & ~test_mode;
  assign bist_b_men_pin = bist_b_men & ~test_mode;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK(a_clk),
    .A_MEN(a_men_pin),
    .A_WEN(a_wen),
    .A_REN(a_ren),
    .A_ADDR(a_addr),
    .A_DIN(a_din),
    .A_DLY(1'b1),
    .A_DOUT(macro_a_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(bist_clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_a_men_pin),
    .A_BIST_WEN(bist_a_wen),
    .A_BIST_REN(bist_a_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(b_clk),
    .B_MEN(b_men_pin),
    .B_WEN(b_wen),
    .B_REN(b_ren),
    .B_ADDR(b_addr),
    .B_DIN(b_din),
    .B_DLY(1'b1),
    .B_DOUT(macro_b_dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(bist_clk),
    .B_BIST_EN(bist_en),
    .B_BIST_MEN(bist_b_men_pin),
    .B_BIST_WEN(bist_b_wen),
    .B_BIST_REN(bist_b_ren),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN(bist_din),
    .B_BIST_BM({32{1'b1}})
  );

  // READ DATA REGISTERS
  // The access takes most of the cycle at the slow corner, so the data is
  // registered beside the macro pins before it travels anywhere.
  always_ff @(posedge a_clk) begin
    a_dout <= macro_a_dout;
  end

  always_ff @(posedge b_clk) begin
    b_dout <= macro_b_dout;
  end

  // BIST COMPARATOR
  logic        compare_a_early;
  logic        compare_a_late;
  logic        compare_b_early;
  logic        compare_b_late;
  logic [31:0] bist_a_data;
  logic [31:0] difference;
  logic        mismatch;

  always_ff @(posedge bist_clk) begin
    compare_a_early <= bist_compare_a;
    compare_a_late <= compare_a_early;
    compare_b_early <= bist_compare_b;
    compare_b_late <= compare_b_early;
  end

  if (A_SHARES_BIST_CLOCK) begin : gen_a_shared
    assign bist_a_data = a_dout;
  end else begin : gen_a_capture
    logic [31:0] a_capture;

    always_ff @(posedge bist_clk) begin
      a_capture <= macro_a_dout;
    end

    assign bist_a_data = a_capture;
  end

  // The expected word is broadcast across the die to every macro, so the bitwise
  // difference is registered here and reduced in the next cycle.
  always_ff @(posedge bist_clk) begin
    difference <= ({32{compare_a_late}} & (bist_a_data ^ bist_expect))
                | ({32{compare_b_late}} & (b_dout ^ bist_expect));
  end

  assign mismatch = |difference;

  always_ff @(posedge bist_clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // MEN QUIET AROUND BIST_EN CHANGES
  logic       men_any;
  logic       bist_en_last;
  logic [1:0] men_before;
  logic       check_after;

  assign men_any = a_men_pin | b_men_pin | bist_a_men_pin | bist_b_men_pin;

  always_ff @(posedge bist_clk) begin
    bist_en_last <= bist_en;
    men_before <= {men_before[0], men_any};
    check_after <= bist_en != bist_en_last;
    if (bist_en != bist_en_last) begin
      assert (!men_any && men_before == 2'b00)
        else $error("MEN active within two cycles before a BIST_EN change");
    end
    if (check_after) begin
      assert (!men_any)
        else $error("MEN active within two cycles after a BIST_EN change");
    end
  end

endmodule
