// Output frame, three-group launch and out_clk alignment of the output port.
`timescale 1ps/1ps
module tb_out_port;

  localparam int CORE_PERIOD = 7234;
  localparam int PERIOD_CYCLES = 240;
  localparam int START_TO_CAPTURE = 12;  // core edges from frame_start to the edge that captures slot 0

  // CLOCK AND RESETS
  logic core_clk = 1'b0;
  logic core_rst_n;
  logic pad_rst_n;

  // The resets fall from unknown, so that every asynchronous reset sees an edge.
  initial begin
    #1;
    core_rst_n = 1'b0;
    pad_rst_n = 1'b0;
  end

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // DUT
  logic        wr_en = 1'b0;
  logic [7:0]  wr_addr = 8'd0;
  logic [31:0] wr_data = 32'd0;
  logic        frame_start = 1'b0;
  logic        frame_valid = 1'b0;
  logic        read_parity = 1'b0;
  logic        out_clk;
  logic        out_frame;
  logic        out_valid;
  logic [15:0] out_d;
  logic        bist_fail;

  mpc_out_port dut (
    .core_clk, .core_rst_n, .pad_rst_n, .test_mode(1'b0),
    .wr_en, .wr_addr, .wr_data, .frame_start, .frame_valid, .read_parity,
    .out_clk, .out_frame, .out_valid, .out_d,
    .bist_clk(core_clk), .bist_en(1'b0),
    .bist_a_men(1'b0), .bist_a_wen(1'b0), .bist_a_ren(1'b0),
    .bist_b_men(1'b0), .bist_b_wen(1'b0), .bist_b_ren(1'b0),
    .bist_addr(8'd0), .bist_din(32'd0), .bist_expect(32'd0),
    .bist_compare_a(1'b0), .bist_compare_b(1'b0), .bist_clear(1'b1),
    .bist_fail
  );

  int errors = 0;

  // PHASE MONITOR
  // Counts core edges per out_clk phase. A high phase is exactly four cycles
  // and a low phase at least four.
  int high_length = 0;
  int low_length = 0;
  int long_lows = 0;
  int phases = 0;
  logic out_clk_last = 1'b0;
  logic monitor_on = 1'b0;

  always @(negedge core_clk) begin
    if (monitor_on && out_clk !== out_clk_last) begin
      if (out_clk) begin
        if (low_length < 4 || low_length > 11) begin
          $display("FAIL low phase of %0d cycles at %0t", low_length, $time);
          errors++;
        end
        if (low_length > 4) begin
          long_lows++;
        end
      end else if (high_length != 4) begin
        $display("FAIL high phase of %0d cycles at %0t", high_length, $time);
        errors++;
      end
      phases++;
    end
    if (out_clk) begin
      high_length = (out_clk === out_clk_last) ? high_length + 1 : 1;
    end else begin
      low_length = (out_clk === out_clk_last) ? low_length + 1 : 1;
    end
    out_clk_last = out_clk;
  end

  // GROUP MONITOR
  // Every pad output may change only in its own cycle after the rising edge.
  int          since_rise = 0;
  logic [17:0] pads_last = '0;
  logic [17:0] pads_now;
  logic        out_clk_last_group = 1'b0;

  assign pads_now = {out_frame, out_valid, out_d};

  always @(negedge core_clk) begin
    logic [17:0] changed;
    changed = pads_now ^ pads_last;
    since_rise = (out_clk && !out_clk_last_group) ? 0 : since_rise + 1;
    out_clk_last_group = out_clk;
    if (monitor_on) begin
      if ((|changed[17:16] || |changed[3:0]) && since_rise != 1) begin
        $display("FAIL first group changed %0d cycles after the rising edge", since_rise);
        errors++;
      end
      if (|changed[9:4] && since_rise != 2) begin
        $display("FAIL second group changed %0d cycles after the rising edge", since_rise);
        errors++;
      end
      if (|changed[15:10] && since_rise != 3) begin
        $display("FAIL third group changed %0d cycles after the rising edge", since_rise);
        errors++;
      end
    end
    pads_last = pads_now;
  end

  // RECEIVER
  // Samples the pads just before each out_clk rising edge, as the DSP does.
  logic [31:0] expected_frames [$];
  logic [31:0] frame_words [0:7];
  logic [17:0] before_rise;
  logic        out_clk_last_rx = 1'b0;
  logic        frame_is_valid = 1'b0;
  int          valid_until = 29;      // last slot of a frame cut by a core reset
  int          rx_slot = -1;
  int          frames_checked = 0;
  int          start_edge = -1000;
  int          edge_count = 0;
  logic        check_alignment = 1'b0;
  logic        start_checked = 1'b0;

  always @(posedge core_clk) begin
    edge_count++;
    if (frame_start) begin
      start_edge = edge_count;
      start_checked = check_alignment;
    end
  end

  always @(negedge core_clk) begin
    if (out_clk && !out_clk_last_rx) begin
      receive(before_rise);
      if (before_rise[17] && start_checked && edge_count - start_edge != START_TO_CAPTURE) begin
        $display("FAIL slot 0 edge %0d edges after frame_start", edge_count - start_edge);
        errors++;
      end
    end
    out_clk_last_rx = out_clk;
    before_rise = pads_now;
  end

  task automatic receive(input logic [17:0] pads);
    logic        frame;
    logic        valid;
    logic [15:0] data;
    logic [15:0] expected;
    frame = pads[17];
    valid = pads[16];
    data = pads[15:0];
    if (frame) begin
      if (frame_is_valid && rx_slot != 29) begin
        $display("FAIL valid frame cut after slot %0d", rx_slot);
        errors++;
      end
      rx_slot = 0;
      frame_is_valid = valid;
      valid_until = 29;
      if (valid) begin
        if (expected_frames.size() < 8) begin
          $display("FAIL valid frame without results");
          errors++;
        end else begin
          for (int s = 0; s < 8; s++) begin
            frame_words[s] = expected_frames.pop_front();
          end
        end
      end
    end else if (rx_slot >= 0) begin
      rx_slot++;
    end
    if (!monitor_on || rx_slot < 0) begin
      return;
    end
    if (rx_slot > 29) begin
      $display("FAIL no out_frame after slot 29");
      errors++;
      rx_slot = -1;
      return;
    end
    expected = 16'd0;
    if (frame_is_valid && rx_slot < 16 && rx_slot <= valid_until) begin
      expected = rx_slot[0] ? frame_words[rx_slot / 2][15:0] : frame_words[rx_slot / 2][31:16];
    end
    if (valid !== (frame_is_valid && rx_slot < 16 && rx_slot <= valid_until) || data !== expected) begin
      $display("FAIL slot %0d valid %b data %h expected %h at %0t", rx_slot, valid, data, expected, $time);
      errors++;
    end
    if (frame_is_valid && rx_slot == 15) begin
      frames_checked++;
    end
  endtask

  // PERIOD DRIVER
  // Results of a period are written at cycles 210 to 217 into the parity of
  // that period and announced with the next frame_start.
  int   cycle = 0;
  int   start_cycle = 100;
  int   valid_periods = 0;
  logic write_parity = 1'b0;
  logic results_ready = 1'b0;
  logic [31:0] words [0:7];

  always @(posedge core_clk) begin
    #1;
    frame_start = 1'b0;
    wr_en = 1'b0;
    if (cycle == start_cycle) begin
      frame_start = 1'b1;
      frame_valid = results_ready;
      read_parity = write_parity;
      if (results_ready) begin
        for (int s = 0; s < 8; s++) begin
          expected_frames.push_back(words[s]);
        end
      end
      write_parity = ~write_parity;
      results_ready = 1'b0;
    end
    if (cycle >= 210 && cycle < 218) begin
      wr_en = 1'b1;
      wr_addr = {4'b0, write_parity, 3'(cycle - 210)};
      wr_data = $urandom;
      words[cycle - 210] = wr_data;
      if (cycle == 217 && valid_periods > 0) begin
        results_ready = 1'b1;
        valid_periods--;
      end
    end
    cycle = (cycle + 1) % PERIOD_CYCLES;
  end

  // SCENARIOS
  task automatic periods(input int count);
    repeat (count * PERIOD_CYCLES) @(posedge core_clk);
  endtask

  // Moves frame_start 1 to 8 cycles earlier so that it falls on the given
  // divider phase, as a relock does, then runs the frames that follow.
  task automatic relock(input int phase);
    int shift;
    wait (cycle == start_cycle + 2);
    shift = (phase - int'(dut.phase) + 9) % 8;
    start_cycle = start_cycle + shift - 8;
    check_alignment = 1'b0;
    periods(1);
    check_alignment = 1'b1;
    valid_periods = 3;
    periods(5);
  endtask

  int lows_before;
  int frames_before;
  logic force_short = 1'b0;

  initial begin
    void'($value$plusargs("force_short=%d", force_short));
    #(10 * CORE_PERIOD);
    pad_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #1;
    if ((^{out_clk, out_frame, out_valid, out_d}) === 1'bx) begin
      $display("FAIL unknown output pad after reset");
      errors++;
    end
    periods(1);
    monitor_on = 1'b1;

    // every phase of frame_start against the divider
    for (int phase = 0; phase < 8; phase++) begin
      lows_before = long_lows;
      frames_before = frames_checked;
      relock(phase);
      if (long_lows - lows_before != (phase == 3 ? 0 : 1)) begin
        $display("FAIL phase %0d: %0d long low phases", phase, long_lows - lows_before);
        errors++;
      end
      if (frames_checked - frames_before != 3) begin
        $display("FAIL phase %0d: %0d frames received", phase, frames_checked - frames_before);
        errors++;
      end
    end

    // core soft reset in mid-frame: the slot on the pins completes
    valid_periods = 4;
    periods(1);
    wait (rx_slot == 5 && frame_is_valid);
    repeat (2) @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    valid_until = rx_slot + 1;
    valid_periods = 0;
    repeat (3) @(posedge core_clk);
    if (out_valid !== 1'b1) begin
      $display("FAIL slot in progress lost out_valid at the core reset");
      errors++;
    end
    repeat (8) @(posedge core_clk);
    if (out_valid !== 1'b0) begin
      $display("FAIL out_valid high in the slot after the core reset");
      errors++;
    end
    periods(1);

    // a valid frame_start in the first cycle after the core reset
    wait (cycle == start_cycle + 2);
    valid_periods = 3;
    expected_frames.delete();
    wait (cycle == start_cycle);
    core_rst_n = 1'b1;
    frames_before = frames_checked;
    periods(4);
    if (frames_checked - frames_before != 3) begin
      $display("FAIL %0d frames after the core reset", frames_checked - frames_before);
      errors++;
    end

    // a forced short phase must be reported by the monitor
    if (force_short) begin
      wait (dut.phase == 3'd5);
      @(posedge core_clk);
      #1;
      force dut.phase = 3'd7;
      @(posedge core_clk);
      #1;
      release dut.phase;
      periods(1);
    end

    if (phases < 100) begin
      $display("FAIL only %0d out_clk phases seen", phases);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_out_port: %0d phases, %0d long low phases, %0d frames", phases, long_lows, frames_checked);
    end else begin
      $display("FAIL tb_out_port: %0d errors", errors);
    end
    $finish;
  end

endmodule
