// Core integration test: IQ frames in, serialized results out, compared with model vectors; measures latency.
`timescale 1ps / 1ps
module tb_core;
  import mpc_pkg::*;

  parameter int LANES = 3;

  localparam int CORE_PS = 7234;
  localparam int IQ_HALF_PS = 15 * CORE_PS / 2;
  localparam int MAX_FRAMES = 64;

  logic clk = 1'b0;
  logic iq_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic iq_frame = 1'b0;
  logic iq_valid = 1'b0;
  logic [15:0] iq_d = '0;
  logic out_clk;
  logic out_frame;
  logic out_valid;
  logic [15:0] out_d;
  logic ring_do;
  logic ring_sel = 1'b0;
  logic ring_di = 1'b0;
  logic test_mbist = 1'b0;
  logic stat_lock;
  logic stat_alarm;
  logic test_done;
  logic test_fail;
  logic [15:0] scan_out;
  logic core_rst_n = 1'b0;
  logic iq_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  mpc_core #(.LANES(LANES)) u_core (
    .core_clk_group ({4{clk}}),
    .iq_clk         (iq_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .iq_rst_n       (iq_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_enable    (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .test_mbist     (test_mbist),
    .test_done      (test_done),
    .test_fail      (test_fail),
    .iq_frame       (iq_frame),
    .iq_valid       (iq_valid),
    .iq_d           (iq_d),
    .out_clk        (out_clk),
    .out_frame      (out_frame),
    .out_valid      (out_valid),
    .out_d          (out_d),
    .ring_sel       (ring_sel),
    .ring_di        (ring_di),
    .ring_do        (ring_do),
    .stat_lock      (stat_lock),
    .stat_alarm     (stat_alarm)
  );

  // CLOCKS
  int iq_phase_ps;
  int input_delay_ps;

  always #(CORE_PS / 2) clk = ~clk;
  always #50000 ring_clk = ~ring_clk;

  initial begin
    if (!$value$plusargs("iq_phase_ps=%d", iq_phase_ps)) iq_phase_ps = 1000;
    if (!$value$plusargs("input_delay_ps=%d", input_delay_ps)) input_delay_ps = 10000;
    #(iq_phase_ps);
    forever begin
      iq_clk = 1'b1;
      #(IQ_HALF_PS);
      iq_clk = 1'b0;
      #(15 * CORE_PS - IQ_HALF_PS);
    end
  end

  // RESETS
  // Resets are released on each domain's own clock, as the reset synchronizers do.
  initial begin
    #100000;
    rst_n = 1'b1;
  end

  always @(posedge clk) core_rst_n <= rst_n;
  always @(posedge iq_clk) iq_rst_n <= rst_n;
  always @(posedge ring_clk) ring_rst_n <= rst_n;

  // VECTORS
  logic [31:0] frames_in [8 * MAX_FRAMES];
  logic [31:0] frames_out [8 * MAX_FRAMES];
  logic [31:0] restart_out [32 * MAX_FRAMES];
  int frames;
  int errors = 0;

  initial begin
    string input_path;
    string output_path;
    if (!$value$plusargs("in=%s", input_path)) input_path = "tests/cases/random_in.hex";
    if (!$value$plusargs("out=%s", output_path)) output_path = "tests/cases/random_out.hex";
    if (!$value$plusargs("frames=%d", frames)) frames = 16;
    $readmemh(input_path, frames_in);
    $readmemh(output_path, frames_out);
    $readmemh("tests/cases/restart_out.hex", restart_out);
  end

  // IQ FRAMES
  // Frames start after the clear pass, so the first frame is the lock frame and the first one processed.
  longint frame_launch [MAX_FRAMES + 8];
  bit iq_running = 1'b0;
  int iq_frame_index = 0;
  int iq_slot = 0;

  always @(posedge iq_clk) begin
    if (iq_running) begin
      int stream_word;
      if (iq_slot == 0) frame_launch[iq_frame_index] = $time;
      stream_word = iq_slot < 8 ? frames_in[8 * (iq_frame_index < frames ? iq_frame_index : frames - 1) + iq_slot] : 0;
      #(input_delay_ps);
      iq_frame = iq_slot == 0;
      iq_valid = iq_slot < 8;
      iq_d = iq_slot < 8 ? stream_word[31:16] : 16'h0;
      @(negedge iq_clk);
      #(input_delay_ps);
      iq_d = iq_slot < 8 ? stream_word[15:0] : 16'h0;
      if (iq_slot == 15) begin
        iq_slot = 0;
        iq_frame_index++;
      end else begin
        iq_slot++;
      end
    end
  end

  // OUTPUT FRAMES
  // A core reset may end an output frame early, once.
  bit cut_allowed = 1'b0;
  longint out_rise = 0;
  longint slot0_rise = 0;
  int out_slot = -1;
  int out_frame_index = 0;
  logic [15:0] slot_words [16];
  longint latency = -1;

  always @(posedge out_clk) out_rise = $time;

  always @(negedge out_clk) begin
    if (out_frame) begin
      out_slot = 0;
      slot0_rise = out_rise;
    end
    if (out_slot >= 0 && out_slot < 16) begin
      if (!out_valid) begin
        if (out_slot != 0 && !cut_allowed) begin
          $display("ERROR out_valid low in slot %0d", out_slot);
          errors++;
        end
        cut_allowed = 1'b0;
        out_slot = -1;
      end else begin
        slot_words[out_slot] = out_d;
        if (out_slot == 15) check_frame();
      end
    end
    if (out_slot >= 0) out_slot++;
  end

  // Each output frame is matched to its input frame by the latency of the first one. After a restart the first
  // output frame is the new lock frame, and it and the next three are checked against a fresh start there. After
  // an IQ reset the processed frames skip some inputs, so only the latency is checked.
  int restart_from = -1;
  bit restart_pending = 1'b0;
  int checked = 0;
  int checked_after_restart = 0;

  task automatic check_frame();
    longint slot_end;
    int k;
    slot_end = slot0_rise + 8 * CORE_PS;
    k = -1;
    if (latency < 0) begin
      latency = slot_end - frame_launch[0];
      k = 0;
      $display("latency %0d ps = %0.3f core cycles", latency, real'(latency) / CORE_PS);
    end else begin
      for (int i = 0; i < iq_frame_index; i++) begin
        if (slot_end - frame_launch[i] == latency) k = i;
      end
    end
    if (k < 0) begin
      $display("ERROR output frame at %0d ps matches no input frame at the latency of %0d ps", slot_end, latency);
      errors++;
      return;
    end
    if (restart_pending) begin
      restart_from = k;
      restart_pending = 1'b0;
      $display("restart: first output frame after it carries input frame %0d", k);
    end
    if (restart_from == -1 && k < frames) begin
      compare_frame(k, 1'b0, 8 * k);
    end else if (restart_from >= 0 && k - restart_from < 4 && k < MAX_FRAMES) begin
      compare_frame(k, 1'b1, 32 * restart_from + 8 * (k - restart_from));
      checked_after_restart++;
    end
    out_frame_index++;
  endtask

  task automatic compare_frame(int k, bit fresh, int base);
    for (int s = 0; s < 8; s++) begin
      logic [31:0] word;
      logic [31:0] expected;
      word = {slot_words[2 * s], slot_words[2 * s + 1]};
      expected = fresh ? restart_out[base + s] : frames_out[base + s];
      if (word !== expected) begin
        $display("ERROR frame %0d stream %0d: %08x, expected %08x%s", k, s, word, expected, fresh ? " (fresh start)" : "");
        errors++;
      end
    end
    checked++;
  endtask

  // RECIPROCAL CHANNEL CHECK
  always @(posedge clk) begin
    int requesters;
    requesters = int'(u_core.disc_l_valid);
    for (int k = 0; k < LANES; k++) requesters += int'(u_core.lane_l_valid[k]);
    if (requesters > 1) begin
      $display("ERROR %0d requesters on reciprocal channel L", requesters);
      errors++;
    end
  end

  // LATEST LANE RESULT IN A PERIOD
  int core_cycle = 0;
  int last_result = 0;

  always @(posedge clk) begin
    core_cycle = u_core.frame_start ? 1 : core_cycle + 1;
    if (u_core.y_valid && core_cycle - 1 > last_result) last_result = core_cycle - 1;
  end

  // RING WRITE
  task automatic ring_write(logic [6:0] address, logic [15:0] data);
    logic [23:0] bits;
    bits = {1'b1, address, data};
    @(negedge ring_clk);
    ring_sel = 1'b1;
    for (int b = 23; b >= 0; b--) begin
      ring_di = bits[b];
      @(negedge ring_clk);
    end
    ring_sel = 1'b0;
    ring_di = 1'b0;
    repeat (4) @(negedge ring_clk);
  endtask

  // SCENARIO
  // +event=bist, core_reset or iq_reset is applied in slot +event_slot of input frame +event_frame.
  string event_name;
  int event_frame;
  int event_slot;

  initial begin
    if (!$value$plusargs("event=%s", event_name)) event_name = "none";
    if (!$value$plusargs("event_frame=%d", event_frame)) event_frame = 6;
    if (!$value$plusargs("event_slot=%d", event_slot)) event_slot = 5;
    #(300 * CORE_PS + 100000);
    if (stat_lock) begin
      $display("ERROR locked before any frame");
      errors++;
    end
    @(negedge iq_clk);
    iq_running = 1'b1;
    if (event_name != "none") begin
      wait (iq_frame_index == event_frame && iq_slot == event_slot);
      $display("%s in input frame %0d", event_name, event_frame);
      if (event_name == "bist") begin
        test_mbist = 1'b1;
        wait (u_core.mbist_busy);
        wait (!u_core.mbist_busy);
        if (!test_done || test_fail) begin
          $display("ERROR BIST result done %0d fail %0d", test_done, test_fail);
          errors++;
        end
        test_mbist = 1'b0;
      end else if (event_name == "core_reset") begin
        cut_allowed = 1'b1;
        ring_write(7'h01, 16'h0001);
        ring_write(7'h01, 16'h0000);
      end else if (event_name == "iq_reset") begin
        ring_write(7'h01, 16'h0002);
        repeat (12) @(negedge ring_clk);
        ring_write(7'h01, 16'h0000);
        restart_from = -2;
      end
      restart_pending = event_name != "iq_reset";
    end
    wait (iq_frame_index == frames);
    repeat (3 * 240) @(posedge clk);
    $display("frame_cycles %0d, last lane result in cycle %0d, relocks %0d, alarm %0d, frames checked %0d, after restart %0d",
             u_core.frame_cycles, last_result, u_core.relock_count, stat_alarm, checked, checked_after_restart);
    if (!stat_lock) begin
      $display("ERROR lock lost at the end");
      errors++;
    end
    if (event_name == "none" && (stat_alarm || checked != frames)) begin
      $display("ERROR alarm or frames missing without any event");
      errors++;
    end
    if ((event_name == "bist" || event_name == "core_reset") && checked_after_restart != 4) begin
      $display("ERROR %0d frames checked after the restart", checked_after_restart);
      errors++;
    end
    if (errors == 0) $display("PASS tb_core LANES=%0d phase %0d ps event %s", LANES, iq_phase_ps, event_name);
    else $display("FAIL tb_core LANES=%0d errors=%0d", LANES, errors);
    $finish;
  end

  initial begin
    #(longint'(frames + 10) * 240 * CORE_PS + 10000000);
    $display("FAIL tb_core: watchdog, %0d frames out", out_frame_index);
    $finish;
  end

endmodule
