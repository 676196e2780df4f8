// The precision keeps both half periods exact. At 10 ps they round to 3.62 and 54.25 ns, iq_clk then slips one
// core cycle against clk in about 1,100 cycles, and the frame check raises its alarm in a long run.
`timescale 1ns / 100fs

// Four-state reset bench: traffic on every input, one pad reset, a memory BIST run, and a watch for unknown
// outputs.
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
  // Until the STATUS reads start, ring_sel stays low while ring_di carries random bits.
  localparam real RING_DELAY = 45.0;

  logic ring_owned = 1'b0;

  always @(posedge ring_clk) begin
    #(RING_DELAY);
    if (!ring_owned) begin
      ring_di = $random(seed);
    end
  end

  // REGISTER RING
  localparam int ADDR_STATUS = 'h02;
  localparam int ADDR_BIST_MAP = 'h04;

  task automatic ring_read(input int address, output logic [15:0] read_data);
    logic [23:0] frame;
    frame = {1'b0, address[6:0], 16'd0};
    read_data = '0;
    @(posedge ring_clk);
    #(RING_DELAY);
    ring_sel = 1'b1;
    ring_di = frame[23];
    for (int k = 1; k <= 24; k++) begin
      @(posedge ring_clk);
      #(RING_DELAY);
      if (k < 24) begin
        ring_di = frame[23 - k];
      end else begin
        ring_sel = 1'b0;
        ring_di = 1'b0;
      end
      @(negedge ring_clk);
      if (k >= 8 && k <= 23) begin
        read_data[23 - k] = ring_do;
      end
    end
  endtask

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

  // BIST RUN
  // A run takes 5,154 cycles after a hand-over of up to one sample period, so 8,000 leave room.
  localparam int RUN_LIMIT = 8000;
  localparam int REQUEST_CYCLES = 32;

  integer after;
  integer request_cycle = -1;
  integer done_cycle = -1;
  integer relock_cycle = -1;
  integer valid_cycle = -1;
  integer run_unknown [0:1];
  integer run_first_unknown [0:1];
  integer done_drops = 0;
  integer fail_set = 0;
  logic   lock_at_request = 1'bx;
  logic   running = 1'b0;

  always @(negedge clk) begin
    if (running) begin
      for (int output_index = 0; output_index < 2; output_index++) begin
        if (!known(output_index == 0 ? test_done : test_fail)) begin
          if (run_unknown[output_index] == 0) begin
            run_first_unknown[output_index] = cycle;
          end
          run_unknown[output_index]++;
        end
      end
      if (done_cycle < 0 && test_done === 1'b1) begin
        done_cycle = cycle;
      end else if (done_cycle >= 0 && test_done !== 1'b1) begin
        done_drops++;
      end
      if (done_cycle >= 0 && test_fail !== 1'b0) begin
        fail_set++;
      end
      if (done_cycle >= 0 && relock_cycle < 0 && stat_lock === 1'b1) begin
        relock_cycle = cycle;
      end
      if (done_cycle >= 0 && valid_cycle < 0 && out_valid === 1'b1) begin
        valid_cycle = cycle;
      end
    end
  end

  // STATUS READS
  // Reads follow each other with one low sample of ring_sel between them, from before the request to after
  // the end of the run.
  logic        reading = 1'b0;
  logic        stream_ended = 1'b0;
  logic [15:0] status;
  logic [15:0] bist_map;
  logic [15:0] first_status = 'x;
  integer      status_reads = 0;
  integer      status_unknown = 0;
  integer      status_first_unknown = -1;
  integer      busy_read = -1;
  integer      done_read = -1;

  initial begin
    wait (reading);
    while (reading) begin
      ring_read(ADDR_STATUS, status);
      status_reads++;
      $display("STATUS read %0d cycle %0d 0x%h", status_reads, cycle, status);
      if (status_reads == 1) begin
        first_status = status;
      end
      if (!known(^status)) begin
        if (status_unknown == 0) begin
          status_first_unknown = cycle;
        end
        status_unknown++;
      end
      if (status[2] === 1'b1 && busy_read < 0) begin
        busy_read = status_reads;
      end
      if (status[3] === 1'b1 && busy_read >= 0 && done_read < 0) begin
        done_read = status_reads;
      end
    end
    stream_ended = 1'b1;
  end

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
    if (!$value$plusargs("reset_ns=%d", reset_ns) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("after=%d", after)) begin
      $display("ERROR: +reset_ns, +cycles and +after are needed");
      $finish;
    end
    for (int control = 0; control <= CONTROLS; control++) begin
      unknown_count[control] = 0;
      first_unknown[control] = -1;
    end
    for (int control = 0; control <= CONTROLS; control++) begin
      first_high[control] = -1;
    end
    for (int output_index = 0; output_index < 2; output_index++) begin
      run_unknown[output_index] = 0;
      run_first_unknown[output_index] = -1;
    end

    // RESET
    // Clocks run from time 0 and rst_n is held low for the given time from the first core edge.
    #(CORE_PERIOD / 2.0 + reset_ns);
    rst_n = 1'b1;
    checking = 1'b1;
    wait (cycle == cycles);

    // BIST REQUEST
    // The run is requested on test_mbist, so that the ring carries STATUS reads alone. The first read shows the
    // locked chip before the request.
    ring_owned = 1'b1;
    reading = 1'b1;
    wait (status_reads == 1);
    @(negedge clk);
    request_cycle = cycle;
    lock_at_request = stat_lock;
    running = 1'b1;
    test_mbist = 1'b1;
    wait (cycle == request_cycle + REQUEST_CYCLES);
    test_mbist = 1'b0;
    wait (done_cycle >= 0 || cycle == request_cycle + RUN_LIMIT);
    if (done_cycle >= 0) begin
      wait (cycle == done_cycle + after);
    end

    // END OF RUN
    reading = 1'b0;
    wait (stream_ended);
    ring_read(ADDR_BIST_MAP, bist_map);
    $display("BIST request %0d lock %b done %0d done_drops %0d fail_set %0d relock %0d valid %0d", request_cycle,
             lock_at_request, done_cycle, done_drops, fail_set, relock_cycle, valid_cycle);
    $display("BIST output test_done unknown %0d first_unknown %0d", run_unknown[0], run_first_unknown[0]);
    $display("BIST output test_fail unknown %0d first_unknown %0d", run_unknown[1], run_first_unknown[1]);
    $display("STATUS reads %0d unknown %0d first_unknown %0d busy_read %0d done_read %0d first 0x%h last 0x%h",
             status_reads, status_unknown, status_first_unknown, busy_read, done_read, first_status, status);
    $display("BIST_MAP 0x%h", bist_map);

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
