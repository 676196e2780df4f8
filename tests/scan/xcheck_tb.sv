`timescale 1ns / 10ps

// Four-state reset bench: traffic on every input, one pad reset, and a watch for unknown outputs.
module xcheck_tb;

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

  // CLOCKS
  // iq_clk is frequency-locked at 15 core cycles and rises 3 ns after a core edge. ring_clk is free.
  localparam real CORE_PERIOD = 7.2338;
  localparam int  IQ_CYCLES = 15;
  localparam real IQ_PHASE = 3.0;
  localparam real RING_PERIOD = 100.0;
  localparam real RING_PHASE = 37.0;
  localparam real BOARD_DELAY = 10.0;

  integer reset_ns;
  integer cycles;
  integer seed = 1;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // INPUT FRAMES
  // I, iq_frame and iq_valid follow the rising edge and Q the falling edge, after the board delay.
  initial begin
    #(IQ_PHASE);
    forever begin
      for (int slot = 0; slot < 16; slot++) begin
        iq_clk = 1'b1;
        #(BOARD_DELAY);
        iq_d = $random(seed);
        iq_frame = (slot == 0);
        iq_valid = (slot < 8);
        #(IQ_CYCLES * CORE_PERIOD / 2.0 - BOARD_DELAY);
        iq_clk = 1'b0;
        #(BOARD_DELAY);
        iq_d = $random(seed);
        #(IQ_CYCLES * CORE_PERIOD / 2.0 - BOARD_DELAY);
      end
    end
  end

  // RING INPUTS
  // No transaction is started, so ring_sel stays low while ring_di carries random bits.
  always @(posedge ring_clk) begin
    #(45.0);
    ring_di = $random(seed);
  end

  // UNKNOWN OUTPUTS
  // Every output is sampled in the middle of each core cycle from the release of rst_n.
  localparam int CONTROLS = 8;
  wire [CONTROLS - 1:0] controls = {out_clk, out_frame, out_valid, stat_lock, stat_alarm, ring_do, test_done,
                                    test_fail};
  string control_names [0:CONTROLS - 1] = '{"out_clk", "out_frame", "out_valid", "stat_lock", "stat_alarm",
                                             "ring_do", "test_done", "test_fail"};
  integer unknown_count [0:CONTROLS];
  integer first_unknown [0:CONTROLS];
  integer first_high [0:CONTROLS];
  logic   checking = 1'b0;

  // $isunknown is not used because Icarus misreads it on a bit-select with a variable index.
  function automatic logic known(input logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction
  integer cycle = 0;

  always @(negedge clk) begin
    if (checking) begin
      for (int control = 0; control < CONTROLS; control++) begin
        if (!known(controls[CONTROLS - 1 - control])) begin
          if (unknown_count[control] == 0) begin
            first_unknown[control] = cycle;
          end
          unknown_count[control]++;
        end else if (controls[CONTROLS - 1 - control] && first_high[control] < 0) begin
          first_high[control] = cycle;
        end
      end
      if (!known(^out_d)) begin
        if (unknown_count[CONTROLS] == 0) begin
          first_unknown[CONTROLS] = cycle;
        end
        unknown_count[CONTROLS]++;
      end else if (out_d != 16'd0 && first_high[CONTROLS] < 0) begin
        first_high[CONTROLS] = cycle;
      end
      cycle++;
    end
  end

  initial begin
    if (!$value$plusargs("reset_ns=%d", reset_ns) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR: +reset_ns and +cycles are needed");
      $finish;
    end
    for (int control = 0; control <= CONTROLS; control++) begin
      unknown_count[control] = 0;
      first_unknown[control] = -1;
    end
    for (int control = 0; control <= CONTROLS; control++) begin
      first_high[control] = -1;
    end

    // RESET
    // Clocks run from time 0 and rst_n is held low for the given time from the first core edge.
    #(CORE_PERIOD / 2.0 + reset_ns);
    rst_n = 1'b1;
    checking = 1'b1;
    wait (cycle == cycles);

    for (int control = 0; control < CONTROLS; control++) begin
      $display("OUTPUT %s unknown %0d first_unknown %0d first_high %0d", control_names[control],
               unknown_count[control], first_unknown[control], first_high[control]);
    end
    $display("OUTPUT out_d unknown %0d first_unknown %0d first_high %0d", unknown_count[CONTROLS],
             first_unknown[CONTROLS], first_high[CONTROLS]);
    $display("SIMULATED %0d cycles", cycle);
    $finish;
  end

endmodule
