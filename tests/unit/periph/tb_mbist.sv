// March run over eleven wrapped macros, with an optional stuck-at cell in one of them.
`timescale 1ns/1ps
module tb_mbist;

  localparam int MACROS = 11;
  localparam int INPUT_BUFFER = 9;

  logic        clk = 1'b0;
  logic        iq_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        include_input_buffer;
  logic        busy;
  logic        done;
  logic        fail;
  logic        bist_en;
  logic        bist_en_input_buffer;
  logic        bist_a_men;
  logic        bist_a_wen;
  logic        bist_a_ren;
  logic        bist_b_men;
  logic        bist_b_wen;
  logic        bist_b_ren;
  logic [7:0]  bist_addr;
  logic [31:0] bist_din;
  logic [31:0] bist_expect;
  logic        bist_compare_a;
  logic        bist_compare_b;
  logic        bist_clear;
  wire  [13:0] fail_in;
  logic [13:0] fail_map;
  logic [13:0] expected_map;
  int          cycles = 0;
  int          errors = 0;

  always #3.6169 clk = ~clk;
  always #54.2535 iq_clk = ~iq_clk;

  mpc_mbist u_mbist (
    .core_clk(clk), .core_rst_n(rst_n), .start, .include_input_buffer, .busy, .done, .fail,
    .bist_en, .bist_en_input_buffer, .bist_a_men, .bist_a_wen, .bist_a_ren,
    .bist_b_men, .bist_b_wen, .bist_b_ren, .bist_addr, .bist_din, .bist_expect,
    .bist_compare_a, .bist_compare_b, .bist_clear, .fail_in, .fail_map
  );

  // MACROS
  // Macro 9 is the input buffer, its port A on the IQ clock
  for (genvar index = 0; index < MACROS; index++) begin : gen_macro
    logic [31:0] a_dout;
    logic [31:0] b_dout;
    logic        macro_fail;

    assign fail_in[index] = macro_fail;

    mpc_sram_2p #(.A_SHARES_BIST_CLOCK(index != INPUT_BUFFER)) u_sram (
      .a_clk(index == INPUT_BUFFER ? iq_clk : clk), .a_men(1'b0), .a_wen(1'b0), .a_ren(1'b0),
      .a_addr(8'd0), .a_din(32'd0), .a_dout(a_dout),
      .b_clk(clk), .b_men(1'b0), .b_wen(1'b0), .b_ren(1'b0), .b_addr(8'd0), .b_din(32'd0),
      .b_dout(b_dout),
      .test_mode(1'b0), .bist_clk(clk),
      .bist_en(index == INPUT_BUFFER ? bist_en_input_buffer : bist_en),
      .bist_a_men, .bist_a_wen, .bist_a_ren, .bist_b_men, .bist_b_wen, .bist_b_ren,
      .bist_addr, .bist_din, .bist_expect, .bist_compare_a, .bist_compare_b, .bist_clear,
      .bist_fail(macro_fail)
    );
  end

`ifdef FAULT_MACRO
  defparam gen_macro[`FAULT_MACRO].u_sram.u_sram.i_SRAM_2P_behavioral_bm_bist.STUCK_ENABLE = 1;
  defparam gen_macro[`FAULT_MACRO].u_sram.u_sram.i_SRAM_2P_behavioral_bm_bist.STUCK_ADDRESS = `FAULT_ADDRESS;
  defparam gen_macro[`FAULT_MACRO].u_sram.u_sram.i_SRAM_2P_behavioral_bm_bist.STUCK_BIT = `FAULT_BIT;
  defparam gen_macro[`FAULT_MACRO].u_sram.u_sram.i_SRAM_2P_behavioral_bm_bist.STUCK_VALUE = `FAULT_VALUE;
`endif

  // Input buffer's BIST_EN must stay low when it is left out
  always @(posedge clk) begin
    if (!include_input_buffer && bist_en_input_buffer) begin
      $display("FAIL input buffer BIST_EN raised while left out");
      errors++;
    end
  end

  initial begin
    include_input_buffer = !$test$plusargs("no_iq");
    if (!$value$plusargs("expect_map=%h", expected_map)) begin
      expected_map = '0;
    end

    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (20) @(posedge clk);
    if (busy !== 1'b0 || done !== 1'b0 || fail !== 1'b0 || fail_map !== '0 || bist_en !== 1'b0) begin
      $display("FAIL status after reset: busy %b done %b fail %b map %h bist_en %b",
               busy, done, fail, fail_map, bist_en);
      errors++;
    end

    #1 start = 1'b1;
    @(posedge clk);
    #1 start = 1'b0;
    while (!done && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end

    $display("BIST took %0d cycles, fail %b, map %h", cycles, fail, fail_map);
    if (!done) begin
      $display("FAIL no done");
      errors++;
    end
    if (busy !== 1'b0 || bist_en !== 1'b0) begin
      $display("FAIL busy %b or bist_en %b after done", busy, bist_en);
      errors++;
    end
    if (fail_map !== expected_map || fail !== (expected_map != '0)) begin
      $display("FAIL map %h (fail %b), expected %h", fail_map, fail, expected_map);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_mbist");
    end else begin
      $display("FAIL tb_mbist with %0d errors", errors);
    end
    $finish;
  end

endmodule
