`timescale 1ns / 1ps

module mpc_tb;
  import mpc_tb_model::*;

  localparam int LANES = 2;               // lane count of mpc_core, for BIST_MAP
  localparam int CASE_FRAMES = 64;        // frames in the case files
  localparam int RESTART_FRAMES = 4;      // frames per start in restart_out.hex
  localparam int MAX_FRAMES = 1024;       // input frames per run
  localparam real RING_PERIOD = 100.0;
  localparam real RESET_LENGTH = 500.0;   // minimum rst_n pulse
  localparam int LATENCY_LIMIT = 960;
  localparam int RESULT_DEADLINE = 235;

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
  string test_name = "workload";
  real period_ns = 7.2338;
  real half_period = 3.617;
  real core_period = 7.234;
  real iq_delay_i = 13.0;                 // I, iq_frame and iq_valid after the rising edge
  real iq_delay_q = 13.0;                 // Q after the falling edge
  real iq_phase = 0.3;                    // iq_clk rising edge after a core rising edge, in core periods
  real iq_jitter = 0.0;                   // peak deviation of every iq_clk edge, in core periods
  real ring_delay = 45.0;                 // ring_sel and ring_di after the ring_clk rising edge
  int seed = 1;
  bit config_done = 1'b0;

  // Loop bounds are variables, so that the simulator compiles the model loops instead of unrolling them.
  int frame_count = CASE_FRAMES;
  int stream_count = STREAMS;
  int restart_count = RESTART_FRAMES;

  // CHECK STATE
  chip_t shadow;
  int shadow_frame = -1;                  // last input frame in shadow
  int clear_frame = -1;                   // lock frame of the last clear start
  bit from_start = 1'b0;                  // shadow began at input frame 0 of the run
  bit steady = 1'b0;                      // every output frame must carry results
  bit arm_steady = 1'b0;
  bit allow_clear = 1'b0;
  bit allow_skip = 1'b0;
  bit clear_certain = 1'b0;
  bit latency_known = 1'b0;
  bit no_valid_window = 1'b0;             // out_valid must stay low
  real latency_ref = 0.0;
  int lock_frame_hint = -1;
  int settle_frame = 0;                   // first input frame that may end a disruption
  int valid_frames = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;
  int last_latency = 0;
  bit cleared_since_disrupt = 1'b0;
  int failures = 0;
  int checked_frames = 0;
  int unsigned rng = 32'h2545_F491;
  bit started = 1'b0;                     // reset has acted at least once
  int discarded_frame = -1;               // input frame that must reach no result and no adaptive state
  int discarded_slot = 0;                 // its last slot before iq_clk stopped
  int first_frame_after = -1;             // input frame that the next valid output must carry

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

  function automatic real random_unit();
    return real'(next_random() % 1000000) / 1000000.0;
  endfunction

  function automatic int cycles_of(real span);
    return $rtoi(span / core_period + ((span >= 0.0) ? 0.5 : -0.5));
  endfunction

  // CASE FILES
  logic [31:0] case_in [CASE_FRAMES * STREAMS];
  logic [31:0] case_out [CASE_FRAMES * STREAMS];
  logic [31:0] case_restart [CASE_FRAMES * RESTART_FRAMES * STREAMS];

  task automatic load_case(input string name, output bit ok);
    int handle;
    handle = $fopen(name, "r");
    ok = (handle != 0);
    if (ok)
      $fclose(handle);
    else
      fail($sformatf("case file %s cannot be read", name));
  endtask

  // TONE INPUT
  // Every stream carries a phasor of modulus 0.5, so the CM error stays near zero and the output follows the
  // input. Phase steps near a quarter turn drive the MPX word onto its saturation bounds and just inside them.
  bit tone_input = 1'b0;
  logic [31:0] tone_in [CASE_FRAMES * STREAMS];
  int tone_near [2] = '{0, 0};            // MPX words less than 256 inside the lower and the upper bound
  int tone_bound [2] = '{0, 0};           // MPX words at -32768 and at 32767

  task automatic make_tones();
    real pi;
    real angle;
    real step;
    logic [15:0] in_phase;
    logic [15:0] quadrature;
    pi = 4.0 * $atan(1.0);
    for (int s = 0; s < STREAMS; s++) begin
      angle = 0.7 * real'(s);
      step = pi / 2.0 - 0.015 * real'(s);
      for (int frame = 0; frame < CASE_FRAMES; frame++) begin
        in_phase = 16'($rtoi($floor(16384.0 * $cos(angle) + 0.5)));
        quadrature = 16'($rtoi($floor(16384.0 * $sin(angle) + 0.5)));
        tone_in[frame * STREAMS + s] = {in_phase, quadrature};
        angle = angle + ((frame % 8 < 4) ? -step : step);
      end
    end
  endtask

  function automatic logic [31:0] input_word(int frame, int stream);
    if (tone_input)
      return tone_in[(frame % CASE_FRAMES) * STREAMS + stream];
    return case_in[(frame % CASE_FRAMES) * STREAMS + stream];
  endfunction

  // Every later check trusts the model, so it is held to both case files first.
  task automatic check_model();
    chip_t chip;
    logic [31:0] word;
    int mismatches;
    mismatches = 0;
    chip = chip_clear();
    for (int frame = 0; frame < frame_count; frame++)
      for (int s = 0; s < stream_count; s++) begin
        word = chip_step(chip, s, input_word(frame, s));
        if (word !== case_out[frame * STREAMS + s])
          mismatches++;
      end
    for (int start = 0; start < frame_count - restart_count + 1; start++) begin
      chip = chip_clear();
      for (int i = 0; i < restart_count; i++)
        for (int s = 0; s < stream_count; s++) begin
          word = chip_step(chip, s, input_word(start + i, s));
          if (word !== case_restart[(start * RESTART_FRAMES + i) * STREAMS + s])
            mismatches++;
        end
    end
    if (mismatches != 0)
      fail($sformatf("bench model disagrees with the case files in %0d words", mismatches));
  endtask

  // CLOCKS
  initial begin : core_clock
    wait (config_done);
    forever begin
      #(half_period) clk = ~clk;
    end
  end

  initial begin : ring_clock
    wait (config_done);
    #(37.3);
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end
  end

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // IQ SOURCE
  // iq_clk is made from the core clock so that it stays frequency-locked at any simulation precision.
  int iq_count = 0;
  int iq_stretch = 0;                     // core cycles added to the current low phase
  int iq_step_request = 0;
  bit iq_run = 1'b1;
  bit iq_stop_request = 1'b0;
  bit iq_start_request = 1'b0;
  bit iq_rise_sent = 1'b0;
  bit frames_on = 1'b0;
  bit frame_active = 1'b0;
  bit slip_request = 1'b0;
  int source_slot = 0;
  int frame_length = 16;
  int current_frame = -1;
  int next_frame = 0;
  logic [15:0] pending_q = '0;
  real frame_time [MAX_FRAMES];           // nominal iq_clk rising edge that launches slot 0
  int pause_frame = -1;                   // frame in which iq_clk stops after launching pause_slot
  int pause_slot = 0;
  int pause_periods = 0;                  // iq_clk rising edges left out
  bit pause_restart = 1'b0;               // the tuner starts a new frame when iq_clk runs again
  int pause_left = 0;

  task automatic iq_rise(input real delay, input logic frame_flag, input logic valid_flag,
                         input logic [15:0] value, input logic [15:0] noise);
    #(delay);
    iq_clk = 1'b1;
    if (iq_delay_i > 2.0) begin
      #(2.0);
      iq_d = noise;
      #(iq_delay_i - 2.0);
    end else begin
      #(iq_delay_i);
    end
    iq_d = value;
    iq_frame = frame_flag;
    iq_valid = valid_flag;
  endtask

  task automatic iq_fall(input real delay, input logic [15:0] value, input logic [15:0] noise);
    #(delay);
    iq_clk = 1'b0;
    if (iq_delay_q > 2.0) begin
      #(2.0);
      iq_d = noise;
      #(iq_delay_q - 2.0);
    end else begin
      #(iq_delay_q);
    end
    iq_d = value;
  endtask

  function automatic real edge_delay(real base);
    real deviation;
    deviation = (random_unit() * 2.0 - 1.0) * iq_jitter;
    return core_period * (1.0 + iq_phase + deviation) + base;
  endfunction

  always @(posedge clk) begin : iq_source
    logic [31:0] word;
    logic frame_flag;
    logic valid_flag;
    int unsigned noise;
    if (iq_count == 0 && pause_left > 0) begin
      pause_left--;
      iq_rise_sent = 1'b0;
      if (pause_left == 0 && pause_restart)
        source_slot = 0;
    end else if (iq_count == 0) begin
      if (iq_stop_request && source_slot == 0) begin
        iq_run = 1'b0;
        iq_stop_request = 1'b0;
      end
      if (iq_start_request) begin
        iq_run = 1'b1;
        iq_start_request = 1'b0;
      end
      iq_rise_sent = iq_run;
      if (iq_run) begin
        if (source_slot == 0) begin
          frame_active = frames_on;
          frame_length = slip_request ? 17 : 16;
          slip_request = 1'b0;
          if (frame_active) begin
            current_frame = next_frame;
            next_frame++;
            frame_time[current_frame % MAX_FRAMES] = $realtime + core_period * (1.0 + iq_phase);
          end
        end
        noise = next_random();
        if (frame_active && source_slot < STREAMS)
          word = input_word(current_frame, source_slot);
        else
          word = noise;
        frame_flag = frame_active && (source_slot == 0);
        valid_flag = frame_active && (source_slot < STREAMS);
        pending_q = word[15:0];
        fork
          iq_rise(edge_delay(0.0), frame_flag, valid_flag, word[31:16], noise[31:16]);
        join_none
        if (frame_active && current_frame == pause_frame && source_slot == pause_slot) begin
          pause_left = pause_periods;
          pause_frame = -1;
        end
        source_slot = (source_slot + 1 == frame_length) ? 0 : source_slot + 1;
      end
    end
    if (iq_count == 7 && iq_rise_sent) begin
      noise = next_random();
      fork
        iq_fall(edge_delay(half_period), pending_q, noise[15:0]);
      join_none
    end
    if (iq_count == 8 && iq_step_request != 0 && source_slot == 0) begin
      iq_stretch = iq_step_request;
      iq_step_request = 0;
    end
    if (iq_count >= 14 + iq_stretch) begin
      iq_count = 0;
      iq_stretch = 0;
    end else begin
      iq_count = iq_count + 1;
    end
  end

  // REGISTER RING
  bit ring_busy = 1'b0;
  bit ring_check_on = 1'b0;

  task automatic ring_access(input bit write, input int address, input int data, output int read_data,
                             input int abort_after = 24);
    logic [23:0] bits;
    bits = {write, address[6:0], data[15:0]};
    read_data = 0;
    wait (!ring_busy);
    ring_busy = 1'b1;
    @(posedge ring_clk);
    #(ring_delay);
    ring_sel = 1'b1;
    ring_di = bits[23];
    for (int k = 1; k <= 24; k++) begin
      @(posedge ring_clk);
      #(ring_delay);
      if (k < 24 && k < abort_after) begin
        ring_di = bits[23 - k];
      end else begin
        ring_sel = 1'b0;
        ring_di = 1'b0;
      end
      @(negedge ring_clk);
      if (!write && k >= 8 && k <= 23 && abort_after == 24)
        read_data[23 - k] = ring_do;
      else if (ring_check_on && ring_do !== 1'b0)
        fail($sformatf("ring_do high after edge %0d of a %s of 0x%02x", k, write ? "write" : "read", address));
      if (k >= abort_after)
        break;
    end
    ring_busy = 1'b0;
  endtask

  task automatic ring_write(input int address, input int data);
    int unused;
    ring_access(1'b1, address, data, unused);
  endtask

  task automatic ring_read(input int address, output int data);
    ring_access(1'b0, address, 0, data);
  endtask

  task automatic ring_expect(input int address, input int expected, input int mask = 'hFFFF,
                             input string what = "");
    int data;
    ring_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("ring register 0x%02x %s: expected 0x%04x under mask 0x%04x, read 0x%04x", address, what,
                     expected, mask, data));
  endtask

  always @(negedge ring_clk)
    if (ring_check_on && !ring_busy && rst_n && ring_do !== 1'b0)
      fail("ring_do high outside a read");

  real ring_rise = 0.0;                   // last rising edge of ring_clk

  always @(posedge ring_clk)
    ring_rise = $realtime;

  // OUTPUT PORT
  real out_rise = 0.0;
  real out_fall = 0.0;
  real slot0_end = 0.0;
  bit out_exempt = 1'b1;                  // pad reset: no out_clk or timing check
  bit out_relaxed = 1'b0;                 // core reset: phases may grow, never shrink
  bit out_seen_rise = 1'b0;
  bit want_slot0_end = 1'b0;
  int out_slot = -1;
  bit out_frame_valid = 1'b0;
  bit last_frame_valid = 1'b0;
  bit sampled_valid = 1'b0;
  int stretched_phases = 0;
  logic [15:0] slot_word [16];
  real group_first [3];
  real group_last [3];
  bit group_changed [3];

  task automatic group_change(input int group);
    if (out_exempt || !out_seen_rise)
      return;
    if (!group_changed[group])
      group_first[group] = $realtime;
    group_last[group] = $realtime;
    group_changed[group] = 1'b1;
  endtask

  // Groups are told apart by value, since a part-select in a sensitivity list may wake on the whole vector.
  logic [5:0] group_a = '0;
  logic [5:0] group_b = '0;
  logic [5:0] group_c = '0;

  always @(out_frame or out_valid or out_d) begin
    if ({out_frame, out_valid, out_d[3:0]} !== group_a)
      group_change(0);
    if (out_d[9:4] !== group_b)
      group_change(1);
    if (out_d[15:10] !== group_c)
      group_change(2);
    group_a = {out_frame, out_valid, out_d[3:0]};
    group_b = out_d[9:4];
    group_c = out_d[15:10];
  end

  always @(posedge out_clk) begin : out_rise_edge
    real low_phase;
    low_phase = $realtime - out_fall;
    if (!out_exempt && out_seen_rise) begin
      if (cycles_of(low_phase) < 4 || low_phase < 4.0 * core_period - 0.01)
        fail($sformatf("out_clk low phase of %0.3f ns", low_phase));
      else if (!out_relaxed && low_phase > 4.0 * core_period + 0.01) begin
        stretched_phases++;
        if (low_phase > 11.0 * core_period + 0.01)
          fail($sformatf("out_clk low phase of %0.3f ns, stretched by more than seven core cycles", low_phase));
        if (sampled_valid)
          fail("out_clk low phase stretched after a slot with out_valid high");
      end
    end
    out_rise = $realtime;
    out_seen_rise = 1'b1;
    if (want_slot0_end) begin
      slot0_end = $realtime;
      want_slot0_end = 1'b0;
    end
  end

  always @(negedge out_clk) begin : out_fall_edge
    real high_phase;
    logic frame_flag;
    logic valid_flag;
    logic [15:0] word;
    high_phase = $realtime - out_rise;
    out_fall = $realtime;
    if (!out_exempt && out_seen_rise) begin
      if (high_phase < 4.0 * core_period - 0.01)
        fail($sformatf("out_clk high phase of %0.3f ns", high_phase));
      else if (!out_relaxed && high_phase > 4.0 * core_period + 0.01)
        fail($sformatf("out_clk high phase of %0.3f ns", high_phase));
      for (int g = 0; g < 3; g++)
        if (group_changed[g] && (group_first[g] < out_rise + (g + 1) * core_period - 0.01 ||
                                 group_last[g] > out_rise + (g + 1) * core_period + 0.01) && !out_relaxed)
          fail($sformatf("output group %0d changed at %0.3f ns, not %0d core cycles after out_clk rose at %0.3f ns",
                         g, group_first[g], g + 1, out_rise));
    end
    for (int g = 0; g < 3; g++)
      group_changed[g] = 1'b0;
    frame_flag = out_frame;
    valid_flag = out_valid;
    word = out_d;
    sampled_valid = valid_flag;
    if (out_exempt || !started) begin
      out_slot = -1;
      out_frame_valid = 1'b0;
      last_frame_valid = 1'b0;
    end else begin
      if (frame_flag) begin
        if (out_slot >= 0 && out_slot != 29 && last_frame_valid && valid_flag)
          fail($sformatf("output frame of %0d slots between two valid frames", out_slot + 1));
        if (out_slot >= 0 && out_slot < 16 && out_frame_valid)
          fail("out_frame inside a valid frame");
        if (steady && !valid_flag)
          fail("output frame without results in steady traffic");
        if (out_slot >= 0)
          last_frame_valid = out_frame_valid;
        out_slot = 0;
        out_frame_valid = valid_flag;
      end else if (out_slot >= 0) begin
        out_slot++;
        if (out_slot == 30 && steady)
          fail("no out_frame 30 slots after the last one in steady traffic");
      end
      if (out_slot >= 0 && out_slot < 16) begin
        if (out_frame_valid && !valid_flag && out_relaxed) begin
          // a core reset may cut the frame short
          out_frame_valid = 1'b0;
        end else if (out_frame_valid) begin
          if (!valid_flag)
            fail($sformatf("out_valid low in slot %0d of a valid frame", out_slot));
          slot_word[out_slot] = word;
          if (out_slot == 0)
            want_slot0_end = 1'b1;
          if (out_slot == 15)
            fork
              result_frame();
            join_none
        end else if (valid_flag) begin
          fail($sformatf("out_valid high in slot %0d of a frame that began without it", out_slot));
        end
      end else if (valid_flag) begin
        fail($sformatf("out_valid high in output slot %0d", out_slot));
      end else if (out_frame_valid && out_slot < 30 && word !== 'h0000) begin
        fail($sformatf("out_d 0x%04x in idle output slot %0d", word, out_slot));
      end
    end
  end

  // OUTPUT WINDOWS
  // The output constraints hold setup to five core cycles and move hold by five, six or seven, so each port
  // must stay still from five core cycles before an out_clk rising edge until one, two or three cycles after it.
  localparam int OUT_PORTS = 18;
  localparam int OUT_SETUP_CYCLES = 5;

  wire [OUT_PORTS - 1:0] out_ports = {out_valid, out_frame, out_d};
  logic [OUT_PORTS - 1:0] out_ports_last = '0;
  real out_port_change [OUT_PORTS];
  real out_window_rise = -1.0e9;

  function automatic string out_port_name(input int port);
    if (port == 17)
      return "out_valid";
    if (port == 16)
      return "out_frame";
    return $sformatf("out_d[%0d]", port);
  endfunction

  function automatic int out_hold_cycles(input int port);
    if (port >= 16 || port < 4)
      return 1;
    if (port < 10)
      return 2;
    return 3;
  endfunction

  always @(out_ports) begin : out_window_change
    for (int port = 0; port < OUT_PORTS; port++)
      if (out_ports[port] !== out_ports_last[port]) begin
        if (!out_exempt)
          out_hold_window: assert ($realtime >= out_window_rise + out_hold_cycles(port) * core_period - 0.01)
            else fail($sformatf("out_hold_window: %s changed %0.3f ns after the out_clk rising edge, under %0d core cycles",
                                out_port_name(port), $realtime - out_window_rise, out_hold_cycles(port)));
        out_port_change[port] = $realtime;
      end
    out_ports_last = out_ports;
  end

  always @(posedge out_clk) begin : out_window_edge
    if (!out_exempt)
      for (int port = 0; port < OUT_PORTS; port++)
        out_setup_window: assert ($realtime - out_port_change[port] >= OUT_SETUP_CYCLES * core_period - 0.01)
          else fail($sformatf("out_setup_window: %s changed %0.3f ns before the out_clk rising edge, under %0d core cycles",
                              out_port_name(port), $realtime - out_port_change[port], OUT_SETUP_CYCLES));
    out_window_rise = $realtime;
  end

  // RESULT TRACKING
  // Every valid output frame must be the model's result for one complete input frame, in order, at one
  // latency. A disruption may skip input frames or restart the model from a clear.

  function automatic bit frame_matches(input logic [15:0] words [16], input logic [31:0] expected [8]);
    for (int s = 0; s < STREAMS; s++)
      if ({words[2 * s], words[2 * s + 1]} !== expected[s])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic step_chip(inout chip_t chip, input int frame, output logic [31:0] result [8]);
    for (int s = 0; s < stream_count; s++)
      result[s] = chip_step(chip, s, input_word(frame, s));
  endtask

  task automatic report_mismatch(input int frame, input logic [15:0] words [16], input logic [31:0] expected [8],
                                 input string source);
    for (int s = 0; s < STREAMS; s++)
      if ({words[2 * s], words[2 * s + 1]} !== expected[s])
        fail($sformatf("input frame %0d stream %0d: %s expects mpx 0x%04x quality 0x%04x, out_d gave 0x%04x 0x%04x",
                       frame, s, source, expected[s][31:16], expected[s][15:0], words[2 * s], words[2 * s + 1]));
  endtask

  task automatic result_frame();
    logic [15:0] words [16];
    logic [31:0] expected [8];
    logic [31:0] file_words [8];
    chip_t trial;
    real t_end;
    real best;
    int frame;
    int gap;
    int latency;
    bit matched;
    words = slot_word;
    wait (!want_slot0_end);
    t_end = slot0_end;
    valid_frames++;
    if (no_valid_window)
      fail("valid output frame while results must be held back");

    // input frame of this result
    frame = -1;
    if (latency_known) begin
      best = 1.0e30;
      for (int k = 0; k < next_frame && k < MAX_FRAMES; k++)
        if ((t_end - frame_time[k] - latency_ref) ** 2 < best) begin
          best = (t_end - frame_time[k] - latency_ref) ** 2;
          frame = k;
        end
      if (frame < 0 || best > 0.01) begin
        fail($sformatf("valid output frame at %0.3f ns has no input frame at the latency of %0d core cycles",
                       t_end, last_latency));
        return;
      end
    end else begin
      frame = lock_frame_hint;
      if (frame < 0 || frame >= next_frame) begin
        fail("valid output frame before any lock frame was sent");
        return;
      end
      latency_ref = t_end - frame_time[frame];
      latency_known = 1'b1;
    end
    latency = cycles_of(t_end - frame_time[frame]);
    last_latency = latency;
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    if (latency > LATENCY_LIMIT)
      fail($sformatf("latency of %0d core cycles", latency));
    if (frame == discarded_frame) begin
      fail($sformatf("valid output frame for input frame %0d, which iq_clk cut short after slot %0d", frame,
                     discarded_slot));
      return;
    end
    if (first_frame_after >= 0) begin
      if (frame != first_frame_after)
        fail($sformatf("first valid output frame after the relock carries input frame %0d, not the lock frame %0d",
                       frame, first_frame_after));
      first_frame_after = -1;
    end

    // expected words
    matched = 1'b0;
    if (!clear_certain && shadow_frame >= 0 && frame == shadow_frame + 1) begin
      trial = shadow;
      step_chip(trial, frame, expected);
      if (frame_matches(words, expected)) begin
        matched = 1'b1;
        shadow = trial;
        shadow_frame = frame;
      end
    end
    if (!matched && (allow_clear || clear_certain)) begin
      trial = chip_clear();
      step_chip(trial, frame, expected);
      matched = frame_matches(words, expected);
      if (matched || clear_certain) begin
        shadow = trial;
        shadow_frame = frame;
        clear_frame = frame;
        cleared_since_disrupt = 1'b1;
        from_start = (frame == 0);
        allow_clear = 1'b0;
        clear_certain = 1'b0;
        matched = 1'b1;
      end
    end
    if (!matched && allow_skip && shadow_frame >= 0 && frame > shadow_frame + 1) begin
      gap = frame - shadow_frame - 1;
      if (gap > 8) begin
        fail($sformatf("%0d input frames skipped at a relock", gap));
        gap = 8;
      end
      for (int mask = 0; mask < (1 << gap) && !matched; mask++) begin
        // a discarded frame never reaches the adaptive state
        if (discarded_frame > shadow_frame && discarded_frame < frame && mask[discarded_frame - shadow_frame - 1])
          continue;
        trial = shadow;
        for (int i = 0; i < gap; i++)
          if (mask[i])
            step_chip(trial, shadow_frame + 1 + i, expected);
        step_chip(trial, frame, expected);
        if (frame_matches(words, expected)) begin
          matched = 1'b1;
          shadow = trial;
          shadow_frame = frame;
          allow_skip = 1'b0;
          from_start = (mask == (1 << gap) - 1) && from_start;
          if (mask != (1 << gap) - 1)
            clear_frame = -1;
        end
      end
      if (!matched) begin
        trial = chip_clear();
        step_chip(trial, frame, expected);
        fail($sformatf("first valid output after a relock (input frame %0d) matches no in-order run of complete frames after frame %0d%s",
                       frame, shadow_frame, frame_matches(words, expected) ? ", but matches a clear start" : ""));
      end
    end
    if (!matched) begin
      if (shadow_frame < 0 || frame != shadow_frame + 1)
        fail($sformatf("valid output for input frame %0d follows input frame %0d", frame, shadow_frame));
      else
        report_mismatch(frame, words, expected, "model");
      trial = shadow;
      step_chip(trial, frame, expected);
      shadow = trial;
      shadow_frame = frame;
    end

    // case files where they apply
    if (!tone_input && from_start && frame < CASE_FRAMES) begin
      for (int s = 0; s < STREAMS; s++)
        file_words[s] = case_out[frame * STREAMS + s];
      if (!frame_matches(words, file_words))
        report_mismatch(frame, words, file_words, "workload_out.hex");
    end else if (!tone_input && clear_frame >= 0 && frame - clear_frame < RESTART_FRAMES &&
                 clear_frame % CASE_FRAMES + (frame - clear_frame) < CASE_FRAMES) begin
      for (int s = 0; s < STREAMS; s++)
        file_words[s] = case_restart[((clear_frame % CASE_FRAMES) * RESTART_FRAMES + frame - clear_frame) * STREAMS + s];
      if (!frame_matches(words, file_words))
        report_mismatch(frame, words, file_words, "restart_out.hex");
    end
    if (tone_input)
      for (int s = 0; s < STREAMS; s++) begin
        if ($signed(words[2 * s]) == -32768)
          tone_bound[0]++;
        else if ($signed(words[2 * s]) < -32512)
          tone_near[0]++;
        if ($signed(words[2 * s]) == 32767)
          tone_bound[1]++;
        else if ($signed(words[2 * s]) >= 32512)
          tone_near[1]++;
      end
    checked_frames++;
    if (arm_steady && frame >= settle_frame) begin
      steady = 1'b1;
      arm_steady = 1'b0;
      allow_clear = 1'b0;
      allow_skip = 1'b0;
    end
  endtask

  // A disruption lets results stop; settle() marks the point after which they must resume.
  task automatic disrupt(input bit clear, input bit skip);
    steady = 1'b0;
    arm_steady = 1'b0;
    allow_clear = clear;
    allow_skip = skip;
    clear_certain = 1'b0;
    cleared_since_disrupt = 1'b0;
  endtask

  task automatic settle(input bit cleared);
    clear_certain = cleared && !cleared_since_disrupt;
    settle_frame = next_frame;
    arm_steady = 1'b1;
  endtask

  task automatic wait_results(input int count, input real timeout);
    int target;
    real limit;
    target = valid_frames + count;
    limit = $realtime + timeout;
    while (valid_frames < target && $realtime < limit)
      @(posedge clk);
    if (valid_frames < target)
      fail($sformatf("%0d valid output frames awaited, %0d came within %0.0f ns", count,
                     count - (target - valid_frames), timeout));
  endtask

  // STATUS PADS
  bit alarm_allowed = 1'b0;
  bit lock_check = 1'b0;

  always @(posedge stat_alarm)
    if (started && !alarm_allowed)
      fail("stat_alarm rose");

  always @(negedge stat_lock)
    if (started && steady && lock_check)
      fail("stat_lock fell in steady traffic");

  always @(posedge out_valid)
    if (started && !stat_lock && !out_exempt)
      fail("out_valid high while stat_lock is low");

  // SCAN ENABLE
  // The func and bist constraints cut or bound every path into a scan input, since test_mode low holds the
  // stagger select register, the scan enable of every scan flop, clear.
  always @(config_done or test_mode or test_se) begin : scan_enable_check
    if (config_done)
      func_scan_enable_low: assert (test_mode === 1'b0 && test_se === 1'b0)
        else fail($sformatf("func_scan_enable_low: test_mode %b and test_se %b in a functional run", test_mode,
                            test_se));
  end

  // SEQUENCE HELPERS
  task automatic wait_ns(input real span);
    #(span);
  endtask

  task automatic wait_periods(input int count);
    repeat (count * 240) @(posedge clk);
  endtask

  // PART WATCHDOG
  // A part of a run that sets a limit, in sample periods, fails when it overruns it.
  real part_deadline = 0.0;
  string part_name = "";

  task automatic watch(input string what, input int periods);
    part_name = what;
    part_deadline = (periods > 0) ? $realtime + periods * 240 * core_period : 0.0;
  endtask

  always @(posedge clk)
    if (part_deadline > 0.0 && $realtime > part_deadline) begin
      fail($sformatf("watchdog: %s did not end in time", part_name));
      $display("BENCH FAIL");
      $finish;
    end

  task automatic pad_reset(input real length);
    out_exempt = 1'b1;
    out_slot = -1;
    out_frame_valid = 1'b0;
    last_frame_valid = 1'b0;
    lock_check = 1'b0;
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    started = 1'b1;
    ring_check_on = 1'b1;
    repeat (2) @(posedge clk);
    out_exempt = 1'b0;
    out_seen_rise = 1'b0;
  endtask

  // Frames start only after the clear pass, so that the first frame sent is the lock frame.
  task automatic start_frames();
    wait_periods(3);
    lock_frame_hint = next_frame;
    latency_known = 1'b0;
    frames_on = 1'b1;
  endtask

  task automatic first_start();
    disrupt(1'b1, 1'b0);
    pad_reset(RESET_LENGTH + 100.0);
    settle(1'b1);
    start_frames();
    wait_results(1, 12 * 240 * core_period);
    lock_check = 1'b1;
  endtask

  task automatic expect_pads(input logic lock, input logic alarm, input string what);
    if (stat_lock !== lock)
      fail($sformatf("stat_lock %b %s", stat_lock, what));
    if (stat_alarm !== alarm)
      fail($sformatf("stat_alarm %b %s", stat_alarm, what));
  endtask

  task automatic print_latency();
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max - latency_min > 0)
      $display("latency ranged from %0d to %0d core cycles", latency_min, latency_max);
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    int data;
    first_start();
    while (shadow_frame < CASE_FRAMES - 1 && failures == 0) begin
      wait_results(1, 4 * 240 * core_period);
    end
    ring_read('h03, data);
    $display("FIGURE frame_cycles %0d", data);
    if (data > RESULT_DEADLINE || data < 204)
      fail($sformatf("FRAME_CYCLES %0d outside 204 to %0d", data, RESULT_DEADLINE));
    ring_expect('h02, 'h0001, 'h003F, "after the workload");
    ring_expect('h05, 0, 'hFFFF, "after the workload");
    expect_pads(1'b1, 1'b0, "after the workload");
    if (test_done !== 1'b0)
      fail("test_done high without a BIST run");
    print_latency();
  endtask

  // TEST: EDGES
  task automatic test_edges();
    first_start();
    wait_results(12, 16 * 240 * core_period);
    ring_expect('h02, 'h0001, 'h003F, "after traffic");
    print_latency();
  endtask

  // TEST: PHASE
  // iq_clk sweeps one core period in eight steps, each edge jittered by up to 0.45 core periods.
  task automatic test_phase();
    int lowest;
    int highest;
    lowest = 1 << 30;
    highest = 0;
    iq_jitter = 0.45;
    for (int step = 0; step < 8; step++) begin
      iq_phase = 0.45 + (real'(step) + 0.5) / 8.0;
      iq_delay_i = 2.0 + 22.0 * random_unit();
      iq_delay_q = 2.0 + 22.0 * random_unit();
      frames_on = 1'b0;
      latency_min = 1 << 30;
      latency_max = 0;
      first_start();
      wait_results(5, 8 * 240 * core_period);
      ring_expect('h02, 'h0001, 'h003F, $sformatf("at phase step %0d", step));
      ring_expect('h05, 0, 'hFFFF, $sformatf("at phase step %0d", step));
      if (latency_max != latency_min)
        fail($sformatf("latency moved from %0d to %0d core cycles at phase step %0d", latency_min, latency_max,
                       step));
      $display("iq_clk phase %0.3f core periods: latency %0d core cycles", iq_phase - $floor(iq_phase), latency_max);
      if (latency_max < lowest)
        lowest = latency_max;
      if (latency_max > highest)
        highest = latency_max;
    end
    if (highest - lowest > 2)
      fail($sformatf("latency spread of %0d core cycles over one core period of iq_clk phase", highest - lowest));
    latency_min = lowest;
    latency_max = highest;
    print_latency();
  endtask

  // TEST: TONES
  task automatic test_tones();
    make_tones();
    tone_input = 1'b1;
    first_start();
    wait_results(10, 14 * 240 * core_period);
    $display("MPX words less than 256 inside a bound: %0d below zero, %0d above; at a bound: %0d and %0d", tone_near[0],
             tone_near[1], tone_bound[0], tone_bound[1]);
    if (tone_near[0] == 0 || tone_near[1] == 0 || tone_bound[0] + tone_bound[1] == 0)
      fail("the tones did not drive the MPX word near both saturation bounds and onto one");
    ring_expect('h02, 'h0001, 'h003F, "after the tones");
    print_latency();
  endtask

  // TEST: RESETS
  task automatic soft_reset(input int bits, input string what);
    int data;
    $display("t=%0.0f ns %s", $realtime, what);
    disrupt(bits[0], 1'b1);
    alarm_allowed = 1'b1;
    lock_check = 1'b0;
    if (bits[0])
      out_relaxed = 1'b1;
    ring_write('h01, bits);
    ring_write('h01, 0);
    ring_read('h00, data);
    if (data != 'h4D50)
      fail($sformatf("ID read 0x%04x right after the %s", data, what));
    wait_periods(2);
    out_relaxed = 1'b0;
    settle(bits[0]);
    wait_results(3, 14 * 240 * core_period);
    lock_check = 1'b1;
    if (stat_alarm) begin
      $display("%s raised stat_alarm", what);
      ring_write('h01, 'h0008);
      repeat (24) @(posedge ring_clk);
    end
    alarm_allowed = 1'b0;
    expect_pads(1'b1, 1'b0, $sformatf("after the %s", what));
  endtask

  task automatic test_resets();
    int data;
    int target;
    real place;
    first_start();
    wait_results(2, 4 * 240 * core_period);

    // pad reset swept over the toggle synchronization
    for (int offset = 0; offset < 16; offset++) begin
      target = next_frame + 1;
      wait (next_frame > target);
      place = frame_time[target] + (real'(offset) + 4.3) * core_period - RESET_LENGTH;
      if (place > $realtime)
        #(place - $realtime);
      disrupt(1'b1, 1'b0);
      $display("t=%0.0f ns rst_n released %0d core cycles after frame %0d began", place + RESET_LENGTH, offset + 4,
               target);
      pad_reset(RESET_LENGTH);
      settle(1'b1);
      wait_results(2, 12 * 240 * core_period);
      lock_check = 1'b1;
      expect_pads(1'b1, 1'b0, $sformatf("after pad reset %0d", offset));
    end

    // ring access at the earliest edge after rst_n rises
    // rst_n rises 20 ns before ring_clk edge 1; ring_sel is low at edge 3 and
    // the first bit is sampled at edge 4
    disrupt(1'b1, 1'b0);
    out_exempt = 1'b1;
    lock_check = 1'b0;
    rst_n = 1'b0;
    #(RESET_LENGTH);
    @(negedge ring_clk);
    #(RING_PERIOD / 2.0 - 20.0);
    rst_n = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    fork
      ring_read('h00, data);
    join_none
    repeat (2) @(posedge clk);
    out_exempt = 1'b0;
    out_seen_rise = 1'b0;
    wait (!ring_busy);
    if (data != 'h4D50)
      fail($sformatf("ID read 0x%04x at the earliest ring edge after rst_n rose", data));
    settle(1'b1);
    wait_results(2, 12 * 240 * core_period);
    lock_check = 1'b1;

    // soft resets alone and together
    soft_reset(1, "core soft reset");
    soft_reset(2, "IQ soft reset");
    repeat (7) @(posedge clk);
    soft_reset(1, "core soft reset");
    soft_reset(2, "IQ soft reset");
    soft_reset(3, "core and IQ soft reset");

    // pad reset during soft resets
    disrupt(1'b1, 1'b0);
    alarm_allowed = 1'b1;
    ring_write('h01, 3);
    pad_reset(RESET_LENGTH);
    ring_expect('h01, 0, 'hFFFF, "after rst_n");
    alarm_allowed = 1'b0;
    settle(1'b1);
    wait_results(3, 12 * 240 * core_period);
    lock_check = 1'b1;
    ring_expect('h05, 0, 'hFFFF, "after rst_n");
    expect_pads(1'b1, 1'b0, "at the end");
    print_latency();
  endtask

  // TEST: BIST
  task automatic wait_bist_done(input string what);
    real limit;
    limit = $realtime + 500000.0;
    while (test_done !== 1'b1 && $realtime < limit)
      @(posedge clk);
    if (test_done !== 1'b1)
      fail($sformatf("test_done did not rise after the %s", what));
  endtask

  // The run starts at the next period boundary, so results may go on for two periods after the request.
  task automatic bist_start_seen(input string what);
    wait_periods(2);
    if (test_done !== 1'b0)
      fail($sformatf("test_done high two periods after the %s", what));
  endtask

  task automatic bist_run(input bit from_pad);
    string what;
    int data;
    what = from_pad ? "BIST request on test_mbist" : "BIST request from the ring";
    disrupt(1'b1, 1'b0);
    lock_check = 1'b0;
    if (from_pad) begin
      test_mbist = 1'b1;
    end else begin
      ring_write('h01, 'h0004);
    end
    bist_start_seen(what);
    no_valid_window = 1'b1;
    ring_expect('h02, 'h0004, 'h000C, $sformatf("after the %s", what));
    // a second request during the run is ignored
    ring_write('h01, 'h0004);
    wait_bist_done(what);
    if (test_fail !== 1'b0)
      fail($sformatf("test_fail %b after the %s", test_fail, what));
    test_mbist = 1'b0;
    settle(1'b1);
    #(1.0);
    no_valid_window = 1'b0;
    ring_expect('h02, 'h0008, 'h003C, $sformatf("after the %s", what));
    ring_expect('h04, 0, 'hFFFF, $sformatf("after the %s", what));
    wait_results(3, 12 * 240 * core_period);
    lock_check = 1'b1;
    if (test_done !== 1'b1)
      fail($sformatf("test_done fell again after the %s", what));
    expect_pads(1'b1, 1'b0, $sformatf("after the %s", what));
  endtask

  task automatic test_bist();
    first_start();
    wait_results(2, 4 * 240 * core_period);
    repeat (91) @(posedge clk);
    bist_run(1'b0);
    repeat (53) @(posedge clk);
    bist_run(1'b1);
    print_latency();
  endtask

  // TEST: IQSTOP
  task automatic alarm_then_relock(input string what);
    real limit;
    limit = $realtime + 6 * 240 * core_period;
    while (stat_alarm !== 1'b1 && $realtime < limit)
      @(posedge clk);
    if (stat_alarm !== 1'b1)
      fail($sformatf("no stat_alarm after %s", what));
    repeat (2) @(posedge clk);
    if (stat_lock !== 1'b0)
      fail($sformatf("stat_lock still high with the alarm after %s", what));
  endtask

  task automatic clear_alarm(input string what);
    ring_write('h01, 'h0008);
    repeat (24) @(posedge ring_clk);
    if (stat_alarm !== 1'b0)
      fail($sformatf("stat_alarm still high after the alarm clear after %s", what));
    ring_expect('h02, 'h0001, 'h0003, $sformatf("after the alarm clear after %s", what));
  endtask

  task automatic test_iqstop();
    int data;
    first_start();
    wait_results(2, 4 * 240 * core_period);

    // stopped iq_clk
    disrupt(1'b0, 1'b1);
    alarm_allowed = 1'b1;
    lock_check = 1'b0;
    iq_stop_request = 1'b1;
    wait (!iq_run);
    alarm_then_relock("a stopped iq_clk");
    wait_periods(2);
    iq_start_request = 1'b1;
    settle(1'b0);
    wait_results(3, 10 * 240 * core_period);
    lock_check = 1'b1;
    ring_expect('h05, 1, 'hFFFF, "after a stopped iq_clk");
    clear_alarm("a stopped iq_clk");

    // iq_clk phase step of five core cycles
    disrupt(1'b0, 1'b1);
    lock_check = 1'b0;
    iq_step_request = 5;
    alarm_then_relock("a five-cycle slip");
    settle(1'b0);
    wait_results(3, 10 * 240 * core_period);
    lock_check = 1'b1;
    ring_expect('h05, 2, 'hFFFF, "after a five-cycle slip");
    clear_alarm("a five-cycle slip");

    // BIST with iq_clk stopped
    disrupt(1'b1, 1'b0);
    lock_check = 1'b0;
    iq_stop_request = 1'b1;
    wait (!iq_run);
    wait_periods(1);
    ring_write('h01, 'h0004);
    bist_start_seen("BIST request with iq_clk stopped");
    no_valid_window = 1'b1;
    wait_bist_done("BIST request with iq_clk stopped");
    if (test_fail !== 1'b1)
      fail("test_fail low after a BIST run with iq_clk stopped");
    repeat (12) @(posedge ring_clk);
    ring_expect('h02, 'h0038, 'h003C, "after a BIST run with iq_clk stopped");
    ring_read('h04, data);
    if ((data & ~(1 << (3 * LANES))) != 0)
      fail($sformatf("BIST_MAP 0x%04x after a BIST run with iq_clk stopped", data));
    iq_start_request = 1'b1;
    settle(1'b1);
    #(1.0);
    no_valid_window = 1'b0;
    wait_results(3, 12 * 240 * core_period);
    lock_check = 1'b1;
    if (stat_alarm)
      clear_alarm("a BIST run with iq_clk stopped");
    alarm_allowed = 1'b0;
    print_latency();
  endtask

  // TEST: SLIP
  // One frame gets a seventeenth slot, so every later frame comes one iq_clk cycle late.
  task automatic test_slip();
    int latency_before;
    first_start();
    wait_results(3, 6 * 240 * core_period);
    latency_before = last_latency;
    disrupt(1'b0, 1'b1);
    alarm_allowed = 1'b1;
    lock_check = 1'b0;
    slip_request = 1'b1;
    alarm_then_relock("a one-slot slip");
    settle(1'b0);
    wait_results(4, 10 * 240 * core_period);
    lock_check = 1'b1;
    if (last_latency != latency_before)
      fail($sformatf("latency %0d core cycles after the relock, %0d before", last_latency, latency_before));
    ring_expect('h05, 1, 'hFFFF, "after a one-slot slip");
    clear_alarm("a one-slot slip");
    alarm_allowed = 1'b0;
    print_latency();
  endtask

  // TEST: RING
  task automatic test_ring();
    int data;
    first_start();
    wait_results(1, 4 * 240 * core_period);

    // register map
    ring_expect('h00, 'h4D50, 'hFFFF, "ID");
    ring_delay = 1.0;
    ring_expect('h00, 'h4D50, 'hFFFF, "ID with inputs 1 ns after the edge");
    ring_delay = 45.0;
    for (int address = 6; address < 128; address += 13) begin
      ring_write(address, 'hFFFF);
      ring_expect(address, 0, 'hFFFF, "unmapped");
    end
    ring_expect('h7F, 0, 'hFFFF, "unmapped");
    ring_write('h00, 'h1234);
    ring_expect('h00, 'h4D50, 'hFFFF, "ID after a write");
    ring_write('h03, 'h0000);
    ring_read('h03, data);
    if (data < 204 || data > RESULT_DEADLINE)
      fail($sformatf("FRAME_CYCLES 0x%04x", data));
    ring_expect('h02, 'h0001, 'hFFFF, "STATUS in traffic");
    ring_expect('h04, 0, 'hFFFF, "BIST_MAP without a run");
    ring_expect('h05, 0, 'hFFFF, "RELOCK_COUNT without a relock");
    ring_write('h01, 'hFFF0);
    ring_expect('h01, 0, 'hFFFF, "CONTROL unused bits");
    ring_write('h01, 'h0008);
    ring_expect('h01, 0, 'hFFFF, "CONTROL after an alarm clear");

    // a transaction cut short writes nothing
    ring_access(1'b1, 'h01, 'h0001, data, 20);
    repeat (3) @(posedge ring_clk);
    ring_expect('h01, 0, 'hFFFF, "after a write cut short");
    wait_results(2, 4 * 240 * core_period);

    // IQ soft reset written and read back
    disrupt(1'b0, 1'b1);
    alarm_allowed = 1'b1;
    lock_check = 1'b0;
    ring_write('h01, 'h0002);
    ring_expect('h01, 'h0002, 'hFFFF, "with the IQ soft reset set");
    ring_write('h01, 'h0000);
    ring_expect('h01, 0, 'hFFFF, "after the IQ soft reset");
    settle(1'b0);
    wait_results(2, 12 * 240 * core_period);
    lock_check = 1'b1;
    if (stat_alarm)
      clear_alarm("an IQ soft reset");
    alarm_allowed = 1'b0;

    // core soft reset against ring accesses
    disrupt(1'b1, 1'b1);
    alarm_allowed = 1'b1;
    lock_check = 1'b0;
    out_relaxed = 1'b1;
    ring_write('h01, 'h0001);
    ring_expect('h00, 'h4D50, 'hFFFF, "during the core soft reset");
    repeat (12) @(posedge ring_clk);
    ring_expect('h02, 'h0000, 'h0007, "during the core soft reset");
    ring_expect('h01, 'h0001, 'hFFFF, "during the core soft reset");
    ring_write('h01, 'h0000);
    ring_expect('h00, 'h4D50, 'hFFFF, "after the core soft reset");
    wait_periods(2);
    out_relaxed = 1'b0;
    settle(1'b1);
    wait_results(2, 12 * 240 * core_period);
    lock_check = 1'b1;
    alarm_allowed = 1'b0;
    expect_pads(1'b1, 1'b0, "after the core soft reset");

    // rst_n during a transaction drops it
    disrupt(1'b1, 1'b0);
    fork
      ring_access(1'b1, 'h01, 'h0002, data);
    join_none
    repeat (10) @(posedge ring_clk);
    #(20.0);
    pad_reset(RESET_LENGTH);
    wait (!ring_busy);
    ring_expect('h01, 0, 'hFFFF, "after rst_n cut a write");
    ring_expect('h00, 'h4D50, 'hFFFF, "after rst_n cut a write");
    settle(1'b1);
    wait_results(2, 12 * 240 * core_period);
    lock_check = 1'b1;
    print_latency();
  endtask

  // TEST: IQGAP
  task automatic wait_frame_sent(input int frame, input string what);
    real limit;
    limit = $realtime + 8 * 240 * core_period;
    while (next_frame <= frame && $realtime < limit)
      @(posedge clk);
    if (next_frame <= frame)
      fail($sformatf("input frame %0d was not sent %s", frame, what));
  endtask

  // The tuner stops iq_clk low after launching a slot of the next frame and, one frame period after that
  // frame began, starts a new frame, so the new marker falls on the old frame grid.
  task automatic cut_frame(input int slot);
    string what;
    int target;
    what = $sformatf("a frame cut after slot %0d on the frame grid", slot);
    $display("t=%0.0f ns %s", $realtime, what);
    disrupt(1'b0, 1'b1);
    lock_check = 1'b0;
    target = next_frame + 1;
    discarded_frame = target;
    discarded_slot = slot;
    pause_slot = slot;
    pause_periods = 15 - slot;
    pause_restart = 1'b1;
    pause_frame = target;
    wait_frame_sent(target + 1, $sformatf("after %s", what));
    settle(1'b0);
    wait_results(4, 10 * 240 * core_period);
    lock_check = 1'b1;
    expect_pads(1'b1, 1'b0, $sformatf("after %s", what));
  endtask

  // iq_clk stops for 31 of its periods in the fourth frame after the lock, so two windows see no change and
  // the next marker comes 220 core cycles after the alarm.
  task automatic relock_after_stop();
    int stop_frame;
    int lock_frame;
    real lock_limit;
    alarm_allowed = 1'b1;
    frames_on = 1'b0;
    stop_frame = next_frame + 3;
    lock_frame = stop_frame + 1;
    pause_slot = 4;
    pause_periods = 31;
    pause_restart = 1'b0;
    pause_frame = stop_frame;
    first_start();
    $display("t=%0.0f ns iq_clk stops for 31 periods in input frame %0d, the fourth after the lock", $realtime,
             stop_frame);
    disrupt(1'b0, 1'b1);
    lock_check = 1'b0;
    discarded_frame = stop_frame;
    discarded_slot = 4;
    wait_frame_sent(lock_frame, "after a stop of two sample periods");
    if (stat_alarm !== 1'b1)
      fail($sformatf("no stat_alarm when input frame %0d began, two sample periods after the last frame start",
                     lock_frame));
    if (stat_lock !== 1'b0)
      fail($sformatf("stat_lock high when input frame %0d began, after two sample periods without a frame start",
                     lock_frame));
    first_frame_after = lock_frame;
    lock_limit = frame_time[lock_frame] + 120.0 * core_period;
    if (lock_limit > $realtime)
      #(lock_limit - $realtime);
    if (stat_lock !== 1'b1)
      fail($sformatf("stat_lock low 120 core cycles after input frame %0d began, the first frame start after the alarm",
                     lock_frame));
    settle(1'b0);
    wait_results(3, 10 * 240 * core_period);
    lock_check = 1'b1;
    if (first_frame_after >= 0)
      fail($sformatf("no valid output frame for the lock frame %0d", first_frame_after));
    ring_expect('h05, 1, 'hFFFF, "after a stop of two sample periods");
    clear_alarm("a stop of two sample periods");
    alarm_allowed = 1'b0;
  endtask

  task automatic test_iqgap();
    watch("the frame cuts", 40);
    first_start();
    wait_results(2, 4 * 240 * core_period);
    cut_frame(2);
    cut_frame(6);
    watch("the relock after a stop of two sample periods", 30);
    relock_after_stop();
    watch("", 0);
    print_latency();
  endtask

  // TEST: BISTRESET
  task automatic bist_take(input string what);
    real limit;
    disrupt(1'b1, 1'b0);
    lock_check = 1'b0;
    ring_write('h01, 'h0004);
    limit = $realtime + 3 * 240 * core_period;
    while (stat_lock !== 1'b0 && $realtime < limit)
      @(posedge clk);
    if (stat_lock !== 1'b0)
      fail($sformatf("stat_lock still high three periods after the BIST request %s", what));
    no_valid_window = 1'b1;
  endtask

  task automatic bist_in_progress(input int cycles, input string what);
    repeat (cycles) @(posedge clk);
    if (test_done !== 1'b0)
      fail($sformatf("test_done high %0d core cycles after the take of the BIST run %s", cycles, what));
    $display("t=%0.0f ns %s, %0d core cycles after the take", $realtime, what, cycles);
  endtask

  task automatic bist_cleared(input string what);
    if (test_done !== 1'b0 || test_fail !== 1'b0)
      fail($sformatf("test_done %b and test_fail %b after %s", test_done, test_fail, what));
    ring_expect('h02, 'h0000, 'h003C, $sformatf("after %s", what));
    ring_expect('h04, 0, 'hFFFF, $sformatf("after %s", what));
  endtask

  task automatic bist_relock(input string what);
    wait_results(2, 12 * 240 * core_period);
    lock_check = 1'b1;
    if (stat_alarm)
      clear_alarm(what);
    alarm_allowed = 1'b0;
    expect_pads(1'b1, 1'b0, $sformatf("after %s", what));
  endtask

  task automatic march_pad_reset();
    string what;
    what = "rst_n inside a March run";
    bist_take("before rst_n");
    bist_in_progress(400, what);
    pad_reset(RESET_LENGTH);
    no_valid_window = 1'b0;
    settle(1'b1);
    // the ring leaves reset on its own clock before it takes a transaction
    repeat (4) @(posedge ring_clk);
    bist_cleared(what);
    bist_relock(what);
    if (test_done !== 1'b0)
      fail($sformatf("test_done high after the relock that followed %s", what));
  endtask

  task automatic march_core_reset();
    string what;
    what = "a core soft reset inside a March run";
    bist_take("before the core soft reset");
    bist_in_progress(400, what);
    alarm_allowed = 1'b1;
    out_relaxed = 1'b1;
    ring_write('h01, 'h0001);
    repeat (40) @(posedge clk);
    ring_write('h01, 'h0000);
    no_valid_window = 1'b0;
    settle(1'b1);
    bist_cleared(what);
    wait_periods(1);
    out_relaxed = 1'b0;
    bist_relock(what);
    if (test_done !== 1'b0)
      fail($sformatf("test_done high after the relock that followed %s", what));
  endtask

  // The IQ soft reset ends at the second iq_clk rising edge after the 24th ring edge of the clearing write,
  // and the port's hold synchronizer takes two more edges after that. The write pair is placed so that this
  // 24th edge comes edges_before + 0.5 iq_clk periods before a frame marker is launched. With edges_before 2
  // the marker falls on the first edge after the release, and 1 and 3 cover one edge either way.
  task automatic iq_reset_before_marker(input int edges_before);
    real iq_period;
    real marker;
    real last_edge;
    iq_period = 15.0 * core_period;
    marker = frame_time[current_frame % MAX_FRAMES] + 240.0 * core_period;
    while (marker - (real'(edges_before) + 0.5) * iq_period - 49.0 * RING_PERIOD < $realtime + 2.0 * RING_PERIOD)
      marker = marker + 240.0 * core_period;
    last_edge = marker - (real'(edges_before) + 0.5) * iq_period;
    last_edge = ring_rise + RING_PERIOD * $floor((last_edge - ring_rise) / RING_PERIOD + 0.5);
    #(last_edge - 49.0 * RING_PERIOD - RING_PERIOD / 2.0 - $realtime);
    $display("t=%0.0f ns IQ soft reset whose clearing write ends %0.1f ns before a frame marker", $realtime,
             marker - last_edge);
    ring_write('h01, 'h0002);
    ring_write('h01, 'h0000);
  endtask

  task automatic march_iq_reset();
    string what;
    what = "an IQ soft reset inside a BIST run with the input buffer";
    bist_take("before the IQ soft reset");
    bist_in_progress(1500, what);
    alarm_allowed = 1'b1;
    iq_reset_before_marker(2);
    iq_reset_before_marker(1);
    iq_reset_before_marker(3);
    if (test_done !== 1'b0)
      fail($sformatf("the BIST run ended before %s did", what));
    wait_bist_done(what);
    if (test_fail !== 1'b0)
      fail($sformatf("test_fail %b after %s", test_fail, what));
    repeat (12) @(posedge ring_clk);
    ring_expect('h02, 'h0008, 'h003C, $sformatf("after %s", what));
    ring_expect('h04, 0, 'hFFFF, $sformatf("after %s", what));
    settle(1'b1);
    #(1.0);
    no_valid_window = 1'b0;
    bist_relock(what);
  endtask

  task automatic test_bistreset();
    watch("the start", 16);
    first_start();
    wait_results(2, 4 * 240 * core_period);
    watch("rst_n inside a March run", 24);
    march_pad_reset();
    watch("the core soft reset inside a March run", 24);
    march_core_reset();
    watch("the IQ soft reset inside a BIST run", 48);
    march_iq_reset();
    watch("", 0);
    print_latency();
  endtask

  // WATCHDOG
  initial begin : watchdog
    wait (config_done);
    #(2.0e6);
    fail("watchdog: the run did not finish within 2 ms");
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin : main
    bit ok_in;
    bit ok_out;
    bit ok_restart;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("iq_delay_ns=%f", iq_delay_i))
      iq_delay_q = iq_delay_i;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_period = 2.0 * half_period;
    rng = rng ^ (seed * 32'h9E37_79B9);
    for (int g = 0; g < 3; g++) begin
      group_changed[g] = 1'b0;
      group_first[g] = 0.0;
      group_last[g] = 0.0;
    end
    for (int k = 0; k < MAX_FRAMES; k++)
      frame_time[k] = -1.0e9;
    for (int i = 0; i < 16; i++)
      slot_word[i] = '0;
    for (int port = 0; port < OUT_PORTS; port++)
      out_port_change[port] = -1.0e9;
    shadow = chip_clear();
    config_done = 1'b1;

    load_case("tests/cases/workload_in.hex", ok_in);
    load_case("tests/cases/workload_out.hex", ok_out);
    load_case("tests/cases/restart_out.hex", ok_restart);
    if (ok_in && ok_out && ok_restart) begin
      $readmemh("tests/cases/workload_in.hex", case_in);
      $readmemh("tests/cases/workload_out.hex", case_out);
      $readmemh("tests/cases/restart_out.hex", case_restart);
      check_model();
    end
    $display("test %s, core period %0.4f ns, iq_clk phase %0.3f, IQ delays %0.1f and %0.1f ns", test_name,
             core_period, iq_phase, iq_delay_i, iq_delay_q);

    case (test_name)
      "workload": test_workload();
      "edges": test_edges();
      "phase": test_phase();
      "resets": test_resets();
      "bist": test_bist();
      "iqstop": test_iqstop();
      "slip": test_slip();
      "ring": test_ring();
      "tones": test_tones();
      "iqgap": test_iqgap();
      "bistreset": test_bistreset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (checked_frames == 0)
      fail("no output frame was checked");
    $display("%0d output frames checked, %0d failures", checked_frames, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
