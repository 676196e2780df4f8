// Read latency, BIST comparator and MEN-quiet check of the SRAM wrapper.
`timescale 1ns/1ps
module tb_sram_2p;

  logic        clk = 1'b0;
  logic        iq_clk = 1'b0;
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [7:0]  a_addr;
  logic [31:0] a_din;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [7:0]  b_addr;
  logic [31:0] b_din;
  logic        test_mode;
  logic        bist_en;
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
  logic [31:0] shared_a_dout;
  logic [31:0] shared_b_dout;
  logic        shared_fail;
  logic [31:0] split_a_dout;
  logic [31:0] split_b_dout;
  logic        split_fail;
  int          errors = 0;

  always #3.6169 clk = ~clk;
  always #54.2535 iq_clk = ~iq_clk;

  // Lane bank: every port on the core clock
  mpc_sram_2p u_shared (
    .a_clk(clk), .a_men, .a_wen, .a_ren, .a_addr, .a_din, .a_dout(shared_a_dout),
    .b_clk(clk), .b_men, .b_wen, .b_ren, .b_addr, .b_din, .b_dout(shared_b_dout),
    .test_mode, .bist_clk(clk), .bist_en,
    .bist_a_men, .bist_a_wen, .bist_a_ren, .bist_b_men, .bist_b_wen, .bist_b_ren,
    .bist_addr, .bist_din, .bist_expect, .bist_compare_a, .bist_compare_b, .bist_clear,
    .bist_fail(shared_fail)
  );

  // Input buffer: port A on a clock of its own
  mpc_sram_2p #(.A_SHARES_BIST_CLOCK(1'b0)) u_split (
    .a_clk(iq_clk), .a_men(1'b0), .a_wen(1'b0), .a_ren(1'b0), .a_addr(8'd0), .a_din(32'd0),
    .a_dout(split_a_dout),
    .b_clk(clk), .b_men, .b_wen, .b_ren, .b_addr, .b_din, .b_dout(split_b_dout),
    .test_mode, .bist_clk(clk), .bist_en,
    .bist_a_men, .bist_a_wen, .bist_a_ren, .bist_b_men, .bist_b_wen, .bist_b_ren,
    .bist_addr, .bist_din, .bist_expect, .bist_compare_a, .bist_compare_b, .bist_clear,
    .bist_fail(split_fail)
  );

  // DRIVER TASKS
  task automatic idle();
    {a_men, a_wen, a_ren, b_men, b_wen, b_ren} = '0;
    {bist_a_men, bist_a_wen, bist_a_ren, bist_b_men, bist_b_wen, bist_b_ren} = '0;
    {bist_compare_a, bist_compare_b, bist_clear} = '0;
  endtask

  task automatic step();
    @(posedge clk);
    #0.5;
    idle();
  endtask

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] want);
    if (seen !== want) begin
      $display("FAIL %s: %h, expected %h", what, seen, want);
      errors++;
    end
  endtask

  // Functional write on B and read on A, checking the data two cycles later
  task automatic functional_latency();
    for (int address = 0; address < 8; address++) begin
      b_men = 1'b1;
      b_wen = 1'b1;
      b_addr = 8'(address);
      b_din = 32'hA5A5_0000 | 32'(address);
      step();
    end
    a_men = 1'b1;
    a_ren = 1'b1;
    a_addr = 8'd5;
    step();
    check("a_dout one cycle after the address", shared_a_dout === 32'hA5A5_0005 ? 32'd1 : 32'd0, 32'd0);
    step();
    check("a_dout two cycles after the address", shared_a_dout, 32'hA5A5_0005);
    b_men = 1'b1;
    b_ren = 1'b1;
    b_addr = 8'd6;
    step();
    step();
    check("b_dout two cycles after the address", shared_b_dout, 32'hA5A5_0006);
  endtask

  // BIST write on one port, read and compare on the other
  task automatic bist_pass(input logic port_a_reads, input logic [31:0] written,
                           input logic [31:0] expected);
    bist_clear = 1'b1;
    step();
    for (int address = 0; address < 4; address++) begin
      bist_b_men = !port_a_reads ? 1'b0 : 1'b1;
      bist_b_wen = port_a_reads;
      bist_a_men = port_a_reads ? 1'b0 : 1'b1;
      bist_a_wen = !port_a_reads;
      bist_addr = 8'(address);
      bist_din = written;
      step();
    end
    bist_expect = expected;
    for (int address = 0; address < 4; address++) begin
      bist_a_men = port_a_reads;
      bist_a_ren = port_a_reads;
      bist_b_men = !port_a_reads;
      bist_b_ren = !port_a_reads;
      bist_compare_a = port_a_reads;
      bist_compare_b = !port_a_reads;
      bist_addr = 8'(address);
      step();
    end
    step();
    step();
  endtask

  task automatic quiet(input int cycles);
    repeat (cycles) step();
  endtask

  initial begin
    idle();
    test_mode = 1'b0;
    bist_en = 1'b0;
    bist_addr = '0;
    bist_din = '0;
    bist_expect = '0;
    a_addr = '0;
    a_din = '0;
    b_addr = '0;
    b_din = '0;
    quiet(3);

    functional_latency();

    // BIST_EN rises with every MEN low around it
    quiet(2);
    bist_en = 1'b1;
    quiet(2);

    bist_pass(1'b1, 32'h1234_5678, 32'h1234_5678);
    check("fail after a good read on A", {31'd0, shared_fail}, 32'd0);
    check("fail after a good read on A, split clock", {31'd0, split_fail}, 32'd0);
    bist_pass(1'b0, 32'h8765_4321, 32'h8765_4321);
    check("fail after a good read on B", {31'd0, shared_fail}, 32'd0);
    check("fail after a good read on B, split clock", {31'd0, split_fail}, 32'd0);
    bist_pass(1'b1, 32'h0000_0000, 32'h0000_0001);
    check("fail after a bad read on A", {31'd0, shared_fail}, 32'd1);
    check("fail after a bad read on A, split clock", {31'd0, split_fail}, 32'd1);
    bist_clear = 1'b1;
    step();
    check("fail after clear", {31'd0, shared_fail}, 32'd0);
    bist_pass(1'b0, 32'hFFFF_FFFF, 32'hFFFF_FFFE);
    check("fail after a bad read on B", {31'd0, shared_fail}, 32'd1);
    check("fail after a bad read on B, split clock", {31'd0, split_fail}, 32'd1);

    // Functional data written before BIST is still there after it
    quiet(2);
    bist_en = 1'b0;
    quiet(2);
    a_men = 1'b1;
    a_ren = 1'b1;
    a_addr = 8'd7;
    step();
    step();
    check("a_dout after BIST", shared_a_dout, 32'hA5A5_0007);

    // Test mode keeps the macro off
    test_mode = 1'b1;
    b_men = 1'b1;
    b_wen = 1'b1;
    b_addr = 8'd7;
    b_din = 32'hDEAD_BEEF;
    step();
    test_mode = 1'b0;
    a_men = 1'b1;
    a_ren = 1'b1;
    a_addr = 8'd7;
    step();
    step();
    check("a_dout after a write in test mode", shared_a_dout, 32'hA5A5_0007);

    // Deliberate breaches of the MEN-quiet rule, run on request only. They come after the first microsecond,
    // which the bench's SRAM model leaves unchecked.
    if ($test$plusargs("breach_after")) begin
      quiet(100);
      bist_en = 1'b1;
      step();
      a_men = 1'b1;
      a_ren = 1'b1;
      step();
      quiet(3);
    end
    if ($test$plusargs("breach_before")) begin
      quiet(100);
      a_men = 1'b1;
      a_ren = 1'b1;
      #0.1;
      bist_en = 1'b1;
      step();
      quiet(3);
    end

    // BIST MEN three edges before and three edges after a BIST_EN change, which the datasheet and the wrapper's
    // assertions allow and the specification does not
    if ($test$plusargs("breach_bist_before")) begin
      quiet(100);
      bist_a_men = 1'b1;
      step();
      quiet(2);
      bist_en = !bist_en;
      quiet(4);
    end
    if ($test$plusargs("breach_bist_after")) begin
      quiet(100);
      bist_en = !bist_en;
      quiet(2);
      bist_b_men = 1'b1;
      step();
      quiet(3);
    end

    if (errors == 0) begin
      $display("PASS tb_sram_2p");
    end else begin
      $display("FAIL tb_sram_2p with %0d errors", errors);
    end
    $finish;
  end

endmodule
