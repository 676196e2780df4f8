// Shift-clock stagger, test_se changes at every phase, clock selection and reset bypass.
`timescale 1ns/1ps
module tb_test_ctrl;

  localparam real SHIFT_PERIOD = 40.0;

  logic       clk = 1'b0;
  logic       iq_clk_pad = 1'b0;
  logic       ring_clk_pad = 1'b0;
  logic       test_mode = 1'b0;
  logic       test_se = 1'b0;
  logic       rst_n = 1'b0;
  logic [3:0] core_clk_group;
  logic       iq_clk;
  logic       ring_clk;
  logic       scan_enable;
  logic       core_rst_n;
  logic       iq_rst_n;
  logic       ring_rst_n;
  real        half_period = SHIFT_PERIOD / 2.0;
  int         errors = 0;
  int         edges [4];
  real        last_edge [4];
  bit         counting = 1'b0;

  mpc_test_ctrl u_dut (
    .clk, .iq_clk_pad, .ring_clk_pad, .test_mode, .test_se, .rst_n,
    .core_clk_group, .iq_clk, .ring_clk, .scan_enable, .core_rst_n, .iq_rst_n, .ring_rst_n
  );

  always #(half_period) clk = ~clk;
  always #54.2535 iq_clk_pad = ~iq_clk_pad;
  always #50.0 ring_clk_pad = ~ring_clk_pad;

  // EDGE COUNT PER PAD CLOCK PERIOD
  for (genvar group = 0; group < 4; group++) begin : gen_count
    always @(posedge core_clk_group[group]) begin
      edges[group]++;
      last_edge[group] = $realtime;
    end
  end

  always @(posedge clk) begin
    if (counting) begin
      for (int group = 0; group < 4; group++) begin
        if (edges[group] != 1) begin
          $display("FAIL %0t: group %0d had %0d edges in one period", $time, group, edges[group]);
          errors++;
        end
      end
    end
    for (int group = 0; group < 4; group++) begin
      edges[group] = 0;
    end
  end

  task automatic fail(input string what);
    $display("FAIL %0t: %s", $time, what);
    errors++;
  endtask

  // Skew of group g against group 0 after the last edges
  function automatic real skew(input int group);
    return last_edge[group] - last_edge[0];
  endfunction

  initial begin
    if ($test$plusargs("bypass")) begin
      // Stand-in for a design without the select flop
      force u_dut.stagger_select = test_se;
    end

    // RESET IN FUNCTIONAL MODE
    half_period = 7.2338 / 2.0;
    #20;
    if (scan_enable !== 1'b0 || core_rst_n !== 1'b0 || iq_rst_n !== 1'b0 || ring_rst_n !== 1'b0) begin
      fail("controls not low during pad reset");
    end
    #300;
    rst_n = 1'b1;
    #400;
    if (core_rst_n !== 1'b1 || iq_rst_n !== 1'b1 || ring_rst_n !== 1'b1) begin
      fail("resets not released");
    end
    @(posedge clk);
    #3;
    if (skew(3) != 0.0 || skew(1) != 0.0) begin
      fail("groups skewed in functional mode");
    end
    if (iq_clk !== iq_clk_pad || ring_clk !== ring_clk_pad) begin
      fail("iq or ring clock not taken from its pad");
    end

    // Reset asserts without a clock
    rst_n = 1'b0;
    #1;
    if (core_rst_n !== 1'b0 || iq_rst_n !== 1'b0 || ring_rst_n !== 1'b0) begin
      fail("reset not asynchronous");
    end

    // TEST MODE
    half_period = SHIFT_PERIOD / 2.0;
    test_mode = 1'b1;
    #1;
    if (core_rst_n !== 1'b1 || iq_rst_n !== 1'b1 || ring_rst_n !== 1'b1) begin
      fail("resets not bypassed in test mode");
    end
    repeat (3) @(posedge clk);
    #10;
    if (iq_clk !== clk || ring_clk !== clk) begin
      fail("iq or ring clock not taken from clk in test mode");
    end
    counting = 1'b1;

    // test_se toggled at every 1 ns phase of the shift clock
    for (int offset = 0; offset < 40; offset++) begin
      @(posedge clk);
      #(offset + 0.5);
      test_se = 1'b1;
      repeat (3) @(posedge clk);
      #10;
      if (scan_enable !== 1'b1) begin
        fail("scan_enable not high in shift");
      end
      if (offset == 0) begin
        $display("stagger in shift: %0.2f %0.2f %0.2f ns", skew(1), skew(2), skew(3));
      end
      if (skew(1) < 1.5 || skew(2) < 3.0 || skew(3) < 4.5) begin
        $display("FAIL %0t: stagger %0.2f %0.2f %0.2f ns", $time, skew(1), skew(2), skew(3));
        errors++;
      end
      @(posedge clk);
      #(offset + 0.5);
      test_se = 1'b0;
      repeat (3) @(posedge clk);
      #10;
      if (scan_enable !== 1'b0 || skew(3) != 0.0) begin
        fail("stagger still on in capture");
      end
    end

    if (errors == 0) begin
      $display("PASS tb_test_ctrl");
    end else begin
      $display("FAIL tb_test_ctrl with %0d errors", errors);
    end
    $finish;
  end

endmodule
