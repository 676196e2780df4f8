`timescale 1ns / 1ps

module mpc_stagger_tb;

  localparam real PERIOD = 40.0;          // test clock
  localparam real IQ_PERIOD = 108.507;
  localparam real RING_PERIOD = 100.0;
  localparam real RESET_LENGTH = 500.0;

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

  string test_name = "stagger";
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $error("BENCH FAIL t=%0.3f ns %s", $realtime, message);
  endtask

  // CLOCKS
  // The test clock runs at the tester's 40 ns whatever +period_ns says, because the group skew of shift mode
  // (6 ns at group 3) must stay inside the high phase for the check to tell the groups apart.
  initial begin : test_clock
    #(PERIOD / 2.0);
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  initial begin : iq_clock
    #(11.9);
    forever #(IQ_PERIOD / 2.0) iq_clk = ~iq_clk;
  end

  initial begin : ring_clock
    #(37.3);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // SCAN STEPS
  // A test pad changes at the given time after a rising edge of clk, inside the high phase. The stagger select
  // register takes test_se on the falling edge of group 3, so the groups follow from the next rising edge. The
  // expected state is handed to the clock mux models 30 ns after the edge, after that falling edge.
  task automatic set_pads(input real delay_ns, input logic mode, input logic scan_enable, input int expected);
    @(posedge clk);
    #(delay_ns);
    test_mode = mode;
    test_se = scan_enable;
    #(30.0 - delay_ns);
    mpc_clock_check::mode = expected;
  endtask

  task automatic test_stagger();
    rst_n = 1'b0;
    #(RESET_LENGTH);
    @(posedge clk);
    #(10.0);
    rst_n = 1'b1;
    mpc_clock_check::mode = mpc_clock_check::ALIGNED;
    repeat (4) @(posedge clk);

    // test mode, then shift and capture with test_se at both ends of the high phase
    set_pads(10.0, 1'b1, 1'b0, mpc_clock_check::ALIGNED);
    repeat (2) @(posedge clk);
    set_pads(10.0, 1'b1, 1'b1, mpc_clock_check::SHIFT);
    repeat (8) @(posedge clk);
    set_pads(1.0, 1'b1, 1'b0, mpc_clock_check::ALIGNED);
    set_pads(19.0, 1'b1, 1'b1, mpc_clock_check::SHIFT);
    repeat (8) @(posedge clk);
    set_pads(19.0, 1'b1, 1'b0, mpc_clock_check::ALIGNED);
    set_pads(1.0, 1'b1, 1'b1, mpc_clock_check::SHIFT);
    repeat (8) @(posedge clk);

    // back to functional mode from shift
    set_pads(10.0, 1'b0, 1'b0, mpc_clock_check::ALIGNED);
    repeat (4) @(posedge clk);
    mpc_clock_check::mode = mpc_clock_check::UNCHECKED;

    // four group muxes, 40 edges each
    $display("%0d group clock edges checked, %0d wrong", mpc_clock_check::checked_edges, mpc_clock_check::faults);
    if (mpc_clock_check::checked_edges != 4 * 40)
      fail($sformatf("%0d group clock edges checked instead of %0d", mpc_clock_check::checked_edges, 4 * 40));
    if (mpc_clock_check::faults != 0)
      fail($sformatf("%0d group clock edges wrong", mpc_clock_check::faults));
  endtask

  // WATCHDOG
  initial begin : watchdog
    #(RESET_LENGTH + 100.0 * PERIOD);
    fail("watchdog: the run did not finish in time");
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, test clock period %0.3f ns", test_name, PERIOD);
    case (test_name)
      "stagger": test_stagger();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
