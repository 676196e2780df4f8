`timescale 1ns / 1ps

module mpc_shift_tb;

  localparam int CHAINS = 16;
  localparam int LOAD_SHIFTS = 640;       // longest chain with its lockup latches, rounded up
  localparam int LOADS = 4;
  localparam int UNLOAD_SHIFTS = 16;
  localparam real IQ_PERIOD = 108.507;
  localparam real RING_PERIOD = 100.0;
  localparam real RESET_LENGTH = 500.0;
  localparam real INPUT_DELAY = 10.0;     // tester drive after each clk rising edge

  // PADS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic iq_clk = 1'b0;
  logic iq_frame = 1'b0;
  logic iq_valid = 1'b0;
  logic [15:0] iq_d = '0;
  logic ring_clk = 1'b0;
  logic ring_sel = 1'b0;
  logic ring_di = 1'b0;
  logic test_mode = 1'b0;
  logic test_se = 1'b0;
  logic test_mbist = 1'b0;
  wire out_clk;
  wire out_frame;
  wire out_valid;
  wire [15:0] out_d;
  wire ring_do;
  wire stat_lock;
  wire stat_alarm;
  wire test_done;
  wire test_fail;

  mpc_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .iq_clk(iq_clk),
    .iq_frame(iq_frame),
    .iq_valid(iq_valid),
    .iq_d(iq_d),
    .out_clk(out_clk),
    .out_frame(out_frame),
    .out_valid(out_valid),
    .out_d(out_d),
    .ring_clk(ring_clk),
    .ring_sel(ring_sel),
    .ring_di(ring_di),
    .ring_do(ring_do),
    .stat_lock(stat_lock),
    .stat_alarm(stat_alarm),
    .test_mode(test_mode),
    .test_se(test_se),
    .test_mbist(test_mbist),
    .test_done(test_done),
    .test_fail(test_fail)
  );

  // RUN SETTINGS
  string test_name = "shift";
  real period_ns = 40.0;
  longint half_period_ps = 20000;
  longint period_ps = 40000;
  int seed = 1;
  bit config_done = 1'b0;
  int failures = 0;
  int unsigned rng = 32'h2545_F491;

  task automatic fail(input string message);
    failures++;
    $error("BENCH FAIL t=%0.3f ns %s", $realtime, message);
  endtask

  function automatic int unsigned next_random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // CLOCKS
  initial begin : test_clock
    wait (config_done);
    forever begin
      #(real'(half_period_ps) / 1000.0) clk = ~clk;
    end
  end

  initial begin : iq_clock
    wait (config_done);
    #(11.9);
    forever begin
      #(IQ_PERIOD / 2.0) iq_clk = ~iq_clk;
    end
  end

  initial begin : ring_clock
    wait (config_done);
    #(37.3);
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end
  end

  // OUTPUT TIMING
  // In shift mode every output is launched by a clk edge, and these runs have no cell delays, so an
  // output may change only at a rising or a falling clk edge. A change at any other time comes from a
  // path through the chip from an input pad. clk rises at half_period_ps + k * period_ps.
  bit outputs_checked = 1'b0;
  int output_changes;
  wire [23:0] outputs = {out_clk, out_frame, out_valid, out_d, ring_do, stat_lock, stat_alarm, test_done, test_fail};

  always @(outputs) begin
    longint phase;
    if (outputs_checked) begin
      phase = (now_ps() - half_period_ps) % period_ps;
      output_changes++;
      if (phase != 0 && phase != half_period_ps)
        fail($sformatf("outputs changed to 0x%06x %0d ps after the clk rising edge", outputs, phase));
    end
  end

  // SCAN STEPS
  // The shift and capture constraints cut paths that the scan enable leaves unselected. The stagger select
  // register takes test_se on a falling edge of the delayed clock, so test_se is checked at each edge and at
  // the falling edge before it, and may change only in the high phase of clk.
  typedef enum {STEP_FUNCTIONAL, STEP_CAPTURE, STEP_SHIFT} scan_step_t;
  scan_step_t scan_step = STEP_FUNCTIONAL;
  logic test_se_at_fall = 1'b0;
  int capture_edges = 0;
  int shift_edges = 0;

  always @(negedge clk)
    test_se_at_fall = test_se;

  always @(posedge clk) begin : scan_edge_check
    if (scan_step == STEP_SHIFT) begin
      shift_edges++;
      shift_scan_enable_high: assert (test_mode === 1'b1 && test_se === 1'b1 && test_se_at_fall === 1'b1)
        else fail($sformatf("shift_scan_enable_high: test_mode %b, test_se %b at the shift edge and %b at the falling edge before",
                            test_mode, test_se, test_se_at_fall));
    end
    if (scan_step == STEP_CAPTURE) begin
      capture_edges++;
      capture_scan_enable_low: assert (test_mode === 1'b1 && test_se === 1'b0 && test_se_at_fall === 1'b0)
        else fail($sformatf("capture_scan_enable_low: test_mode %b, test_se %b at the capture edge and %b at the falling edge before",
                            test_mode, test_se, test_se_at_fall));
    end
  end

  always @(test_se) begin : scan_enable_phase
    longint phase;
    if (test_mode === 1'b1) begin
      phase = (now_ps() - half_period_ps) % period_ps;
      scan_enable_high_phase: assert (phase > 0 && phase < half_period_ps)
        else fail($sformatf("scan_enable_high_phase: test_se changed to %b %0d ps after the clk rising edge", test_se,
                            phase));
    end
  end

  // The SRAM enables and the shift-mode cuts between domains rest on test_mode staying high.
  always @(test_mode) begin : test_mode_check
    if (scan_step != STEP_FUNCTIONAL)
      scan_test_mode_high: assert (test_mode === 1'b1)
        else fail($sformatf("scan_test_mode_high: test_mode fell to %b during a scan test", test_mode));
  end

  // TESTER DRIVE
  // Each chain's scan input and every functional input take a fresh random bit after each clk edge.
  int shift_count = 0;
  int ones [CHAINS];

  task automatic drive_random();
    {test_mbist, ring_di, ring_sel, iq_valid, iq_frame, iq_d} = 21'(next_random());
  endtask

  task automatic shift_cycle();
    @(posedge clk);
    #(INPUT_DELAY);
    drive_random();
    shift_count++;
    for (int chain = 0; chain < CHAINS; chain++)
      ones[chain] += int'(iq_d[chain]);
  endtask

  // TEST: SHIFT
  task automatic test_shift();
    longint shift_start;
    longint shift_end;

    // reset in functional mode
    rst_n = 1'b0;
    #(RESET_LENGTH);
    @(posedge clk);
    #(INPUT_DELAY);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // test mode
    // The stagger select register takes test_se on a falling edge, so the first shift edge follows
    // two whole cycles later.
    #(INPUT_DELAY);
    test_mode = 1'b1;
    scan_step = STEP_CAPTURE;
    repeat (2) @(posedge clk);
    #(INPUT_DELAY);
    test_se = 1'b1;
    scan_step = STEP_SHIFT;
    drive_random();
    repeat (2) @(posedge clk);
    #(INPUT_DELAY);
    drive_random();
    outputs_checked = 1'b1;

    // random loads
    @(posedge clk);
    shift_start = now_ps();
    #(INPUT_DELAY);
    drive_random();
    for (int chain = 0; chain < CHAINS; chain++)
      ones[chain] = int'(iq_d[chain]);
    shift_count = 1;
    while (shift_count < LOADS * LOAD_SHIFTS)
      shift_cycle();
    @(posedge clk);
    shift_end = now_ps();
    #(INPUT_DELAY);

    // capture and the start of the unload
    test_se = 1'b0;
    scan_step = STEP_CAPTURE;
    @(posedge clk);
    #(INPUT_DELAY);
    test_se = 1'b1;
    scan_step = STEP_SHIFT;
    repeat (UNLOAD_SHIFTS) @(posedge clk);
    #(INPUT_DELAY);
    outputs_checked = 1'b0;
    if (capture_edges != 3 || shift_edges != LOADS * LOAD_SHIFTS + 3 + UNLOAD_SHIFTS)
      fail($sformatf("%0d capture edges and %0d shift edges checked", capture_edges, shift_edges));

    // random fill
    // A power figure from this run stands for random loads only if every chain saw about half ones.
    for (int chain = 0; chain < CHAINS; chain++)
      if (ones[chain] < shift_count * 45 / 100 || ones[chain] > shift_count * 55 / 100)
        fail($sformatf("chain %0d took %0d ones in %0d shifts", chain, ones[chain], shift_count));

    $display("%0d shifts on %0d chains, %0d output changes", shift_count, CHAINS, output_changes);
    $display("FIGURE shift_cycles %0d", shift_count);
    $display("FIGURE shift_start_ns %0d", shift_start / 1000);
    $display("FIGURE shift_end_ns %0d", shift_end / 1000);
  endtask

  // WATCHDOG
  initial begin : watchdog
    wait (config_done);
    #(real'(2 * LOADS * LOAD_SHIFTS * period_ps) / 1000.0 + 2.0 * RESET_LENGTH);
    fail("watchdog: the run did not finish in time");
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period_ps = longint'(period_ns * 500.0);
    period_ps = 2 * half_period_ps;
    rng = rng ^ (seed * 32'h9E37_79B9);
    config_done = 1'b1;
    $display("test %s, clk period %0.3f ns", test_name, real'(period_ps) / 1000.0);

    case (test_name)
      "shift": test_shift();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
