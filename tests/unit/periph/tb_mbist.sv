// March run over eleven wrapped macros, with an optional stuck-at cell in one of them, and resets inside a run.
`timescale 1ns/1ps
module tb_mbist;

  localparam int MACROS = 11;
  localparam int INPUT_BUFFER = 9;

  logic        clk = 1'b0;
  logic        iq_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        soft_reset = 1'b0;
  logic        reset_hold;
  logic        datapath_rst_n;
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

  // The core's datapath reset: the pad reset, the synchronized soft reset and the controller's own hold
  assign datapath_rst_n = rst_n & ~soft_reset & ~reset_hold;

  mpc_mbist u_mbist (
    .core_clk(clk), .core_rst_n(datapath_rst_n), .start, .include_input_buffer, .busy, .done, .fail,
    .bist_en, .bist_en_input_buffer, .bist_a_men, .bist_a_wen, .bist_a_ren,
    .bist_b_men, .bist_b_wen, .bist_b_ren, .bist_addr, .bist_din, .bist_expect,
    .bist_compare_a, .bist_compare_b, .bist_clear, .reset_hold, .fail_in, .fail_map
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

  // MEN QUIET AROUND BIST_EN CHANGES
  // Both BIST MEN low at the last three edges before a change of either BIST_EN and at the first three after, and
  // the datapath reset released only after both BIST_EN have been low at three edges.
  logic       checking = 1'b0;
  logic [2:0] men_last = '0;         // BIST MEN at the last three edges, newest in bit 0
  logic [2:0] enable_last = '0;
  logic [2:0] enable_input_buffer_last = '0;
  logic       datapath_last = 1'b0;
  int         men_checks_left = 0;
  int         enable_changes = 0;

  always @(posedge clk) begin
    logic men_now;
    men_now = bist_a_men | bist_b_men;
    if (checking) begin
      if (bist_en !== enable_last[0] || bist_en_input_buffer !== enable_input_buffer_last[0]) begin
        enable_changes++;
        if (men_last !== 3'b000) begin
          $display("FAIL %0t: BIST_EN changed with BIST MEN %b at the last three edges", $time, men_last);
          errors++;
        end
        men_checks_left = 3;
      end
      if (men_checks_left > 0) begin
        men_checks_left--;
        if (men_now !== 1'b0) begin
          $display("FAIL %0t: BIST MEN high at edge %0d after a BIST_EN change", $time, 2 - men_checks_left);
          errors++;
        end
      end
      if (datapath_rst_n === 1'b1 && datapath_last !== 1'b1
          && ({enable_last, bist_en} !== 4'b0000 || {enable_input_buffer_last, bist_en_input_buffer} !== 4'b0000)) begin
        $display("FAIL %0t: datapath reset released with BIST_EN %b and %b at the last four edges", $time,
                 {enable_last, bist_en}, {enable_input_buffer_last, bist_en_input_buffer});
        errors++;
      end
    end
    men_last = {men_last[1:0], men_now};
    enable_last = {enable_last[1:0], bist_en};
    enable_input_buffer_last = {enable_input_buffer_last[1:0], bist_en_input_buffer};
    datapath_last = datapath_rst_n;
  end

  // RUNS
  task automatic run_march(input string name);
    cycles = 0;
    #1 start = 1'b1;
    @(posedge clk);
    #1 start = 1'b0;
    while (!done && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end

    $display("BIST took %0d cycles, fail %b, map %h (%s)", cycles, fail, fail_map, name);
    if (!done) begin
      $display("FAIL %s: no done", name);
      errors++;
    end
    if (busy !== 1'b0 || bist_en !== 1'b0) begin
      $display("FAIL %s: busy %b or bist_en %b after done", name, busy, bist_en);
      errors++;
    end
    if (fail_map !== expected_map || fail !== (expected_map != '0)) begin
      $display("FAIL map %h (fail %b), expected %h", fail_map, fail, expected_map);
      errors++;
    end
  endtask

  // A reset that cuts a run short. The pad reset asserts between two edges and is released just after an edge,
  // as from the core's reset synchronizer. The soft reset is a register output and changes just after edges.
  // The reset asserts the given number of edges after the start, or after done when BIST_EN has just fallen.
  int run_cycles;
  int hold_rises = 0;

  always @(posedge reset_hold) begin
    hold_rises++;
  end

  task automatic cut_run(input string name, input bit by_soft_reset, input bit at_done, input int after,
                         input int length);
    int   edges;
    int   held_edges;
    logic enable_at_reset;
    bit   recent;
    int   hold_rises_before;

    hold_rises_before = hold_rises;
    #1 start = 1'b1;
    @(posedge clk);
    #1 start = 1'b0;
    if (at_done) begin
      wait (done === 1'b1);
    end
    repeat (after) @(posedge clk);

    if (by_soft_reset) begin
      #0.1 soft_reset = 1'b1;
    end else begin
      #2.3 rst_n = 1'b0;
    end
    recent = bist_en || enable_last != '0;
    enable_at_reset = bist_en;
    repeat (length) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    soft_reset = 1'b0;
    #0.1;

    held_edges = 0;
    while (datapath_rst_n !== 1'b1 && held_edges < 100) begin
      @(posedge clk);
      held_edges++;
    end
    edges = 0;
    while (bist_en !== 1'b0 && edges < 100) begin
      @(posedge clk);
      edges++;
    end

    $display("%s: BIST_EN %b at the reset, datapath reset held %0d edges after its release", name,
             enable_at_reset, held_edges);
    if (!recent) begin
      $display("FAIL %s: reset found BIST_EN low and settled", name);
      errors++;
    end
    if (datapath_rst_n !== 1'b1 || bist_en !== 1'b0 || bist_en_input_buffer !== 1'b0 || busy !== 1'b0) begin
      $display("FAIL %s: datapath reset %b, BIST_EN %b %b, busy %b after the reset", name, datapath_rst_n, bist_en,
               bist_en_input_buffer, busy);
      errors++;
    end
    if (hold_rises == hold_rises_before) begin
      $display("FAIL %s: no reset hold", name);
      errors++;
    end
    if (enable_at_reset && length < 4 && held_edges == 0) begin
      $display("FAIL %s: datapath reset not prolonged after a short reset", name);
      errors++;
    end
    repeat (10) @(posedge clk);
  endtask

  initial begin
    include_input_buffer = !$test$plusargs("no_iq");
    if (!$value$plusargs("expect_map=%h", expected_map)) begin
      expected_map = '0;
    end

    // BIST_EN and the reset hold have no reset, so the first reset lasts until both have settled.
    repeat (12) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (20) @(posedge clk);
    if (busy !== 1'b0 || done !== 1'b0 || fail !== 1'b0 || fail_map !== '0 || bist_en !== 1'b0
        || datapath_rst_n !== 1'b1) begin
      $display("FAIL status after reset: busy %b done %b fail %b map %h bist_en %b datapath reset %b",
               busy, done, fail, fail_map, bist_en, datapath_rst_n);
      errors++;
    end
    checking = 1'b1;

    run_march("first run");
    run_cycles = cycles;

    // resets inside a run
    cut_run("pad reset of 500 ns in the March run", 1'b0, 1'b0, 400, 69);
    cut_run("pad reset of two cycles in the March run", 1'b0, 1'b0, 400, 2);
    cut_run("pad reset of two cycles at the start", 1'b0, 1'b0, 1, 2);
    cut_run("pad reset of two cycles in the drain", 1'b0, 1'b0, run_cycles - 5, 2);
    cut_run("pad reset of two cycles after BIST_EN fell", 1'b0, 1'b1, 0, 2);
    cut_run("soft reset of 40 cycles in the March run", 1'b1, 1'b0, 400, 40);
    cut_run("soft reset of one cycle in the March run", 1'b1, 1'b0, 400, 1);
    cut_run("soft reset of one cycle at the start", 1'b1, 1'b0, 1, 1);
    cut_run("soft reset of one cycle after BIST_EN fell", 1'b1, 1'b1, 0, 1);

    run_march("run after the resets");
    if (enable_changes < 20) begin
      $display("FAIL %0d BIST_EN changes seen", enable_changes);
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
