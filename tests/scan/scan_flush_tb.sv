`timescale 1ns / 10ps

// Shift-mode player for the scan flush, which records the pads and shift clocks of every cycle.
module scan_flush_tb;

  // PADS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        iq_clk = 1'b0;
  logic        iq_frame = 1'b0;
  logic        iq_valid = 1'b0;
  logic [15:0] iq_d = 16'd0;
  logic        ring_clk = 1'b0;
  logic        ring_sel = 1'b0;
  logic        ring_di = 1'b0;
  logic        test_mode = 1'b0;
  logic        test_se = 1'b0;
  logic        test_mbist = 1'b0;
  wire         out_clk;
  wire         out_frame;
  wire         out_valid;
  wire  [15:0] out_d;
  wire         ring_do;
  wire         stat_lock;
  wire         stat_alarm;
  wire         test_done;
  wire         test_fail;

  mpc_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .iq_clk(iq_clk),
    .iq_frame(iq_frame),
    .iq_valid(iq_valid),
    .iq_d(iq_d),
    .ring_clk(ring_clk),
    .ring_sel(ring_sel),
    .ring_di(ring_di),
    .test_mode(test_mode),
    .test_se(test_se),
    .test_mbist(test_mbist),
    .out_clk(out_clk),
    .out_frame(out_frame),
    .out_valid(out_valid),
    .out_d(out_d),
    .ring_do(ring_do),
    .stat_lock(stat_lock),
    .stat_alarm(stat_alarm),
    .test_done(test_done),
    .test_fail(test_fail)
  );

  // SHIFT CLOCK MONITORS
  // The generated include names the clock and scan-enable pins to watch (the group multiplexers' outputs
  // and the first and last flop of every chain) and sets the delay of the stagger cells.
  `include "scan_flush_netlist.svh"

  integer edge_count [0:MONITORS - 1];
  logic   edge_enable [0:MONITORS - 1];
  real    edge_time [0:MONITORS - 1];
  real    cycle_start = 0.0;

  for (genvar monitor = 0; monitor < MONITORS; monitor++) begin : gen_monitor
    always @(posedge monitor_clock[monitor]) begin
      edge_count[monitor] = edge_count[monitor] + 1;
      edge_enable[monitor] = monitor_enable[monitor];
      edge_time[monitor] = $realtime - cycle_start;
    end
  end

  // TESTER TIMING (ns from the rising edge of clk)
  localparam real PERIOD = 40.0;
  localparam real SCAN_IN_TIME = 10.0;
  localparam real STROBE_TIME = 30.0;
  localparam real REPORT_TIME = 35.0;

  // STIMULUS
  // One word per cycle: test_mode, test_se and the time they change (0.1 ns), the time the other
  // functional inputs change (0.1 ns), their values, and the scan-in word.
  logic [71:0] stimulus [0:65535];
  integer      cycles;
  integer      trace;
  string       stimulus_file;
  string       trace_file;
  logic [15:0] strobe;

  task automatic drive_cycle(input logic [71:0] word);
    fork
      begin
        #(SCAN_IN_TIME);
        iq_d = word[15:0];
      end
      begin
        #(word[39:24] / 10.0);
        {rst_n, iq_clk, iq_frame, iq_valid, ring_clk, ring_sel, ring_di, test_mbist} = word[23:16];
      end
      begin
        #(word[55:40] / 10.0);
        {test_mode, test_se} = word[57:56];
      end
      begin
        #(PERIOD / 2.0);
        clk = 1'b0;
      end
    join_none
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR: +stimulus, +trace and +cycles are needed");
      $finish;
    end
    $readmemh(stimulus_file, stimulus);
    trace = $fopen(trace_file, "w");
    for (int monitor = 0; monitor < MONITORS; monitor++) begin
      edge_count[monitor] = 0;
      edge_enable[monitor] = 1'bx;
    end
    #(PERIOD);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Edges of this cycle are counted from 5 ns before its rising edge.
      clk = 1'b1;
      cycle_start = $realtime;
      drive_cycle(stimulus[cycle]);
      #(STROBE_TIME);
      strobe = out_d;
      #(REPORT_TIME - STROBE_TIME);
      $fwrite(trace, "%0d %b %b ", cycle, stimulus[cycle][15:0], strobe);
      for (int monitor = 0; monitor < MONITORS; monitor++) begin
        $fwrite(trace, "%0d", edge_count[monitor] > 9 ? 9 : edge_count[monitor]);
        edge_count[monitor] = 0;
      end
      $fwrite(trace, " ");
      for (int monitor = 0; monitor < MONITORS; monitor++) begin
        $fwrite(trace, "%b", edge_enable[monitor]);
        edge_enable[monitor] = 1'bx;
      end
      // Times of the last edges in 10 ps from the rising edge of clk
      for (int monitor = 0; monitor < MONITORS; monitor++) begin
        $fwrite(trace, "%s%0d", monitor ? "," : " ", $rtoi(edge_time[monitor] * 100.0 + 0.5));
      end
      $fwrite(trace, "\n");
      #(PERIOD - REPORT_TIME);
    end
    $fclose(trace);
    $display("SIMULATED %0d cycles", cycles);
    $finish;
  end

endmodule
