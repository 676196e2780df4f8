// Sequencer unit test: clear pass, lock, schedule, jitter tolerance, relock, alarms and BIST hand-over.
module tb_sequencer;
  import mpc_pkg::*;

  parameter int LANES = 3;

  localparam int LOCK_OFFSET = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rd_en;
  logic [7:0] rd_addr;
  logic [31:0] rd_data = '0;
  logic frame_toggle_sync = 1'b0;
  logic hold_req;
  logic hold_ack = 1'b0;
  logic [LANES-1:0] load_valid;
  logic [1:0] load_slot;
  logic [31:0] load_x;
  logic [31:0] load_e;
  logic [LANES-1:0] fetch_valid;
  logic [1:0] fetch_slot;
  logic [3:0] fetch_stage;
  logic clear_start;
  logic [255:0] cm_e;
  logic sweep_start;
  logic period_parity;
  logic result_write = 1'b0;
  logic frame_start;
  logic frame_valid;
  logic read_parity;
  logic bist_start_pulse = 1'b0;
  logic test_mbist = 1'b0;
  logic mbist_busy = 1'b0;
  logic mbist_start;
  logic include_input_buffer;
  logic bist_no_iq;
  logic alarm_clear_pulse = 1'b0;
  logic stat_lock;
  logic stat_alarm;
  logic [7:0] frame_cycles;
  logic [15:0] relock_count;

  mpc_sequencer #(.LANES(LANES)) u_dut (.*);

  always #5 clk = ~clk;

  for (genvar s = 0; s < STREAMS; s++) begin : gen_error
    assign cm_e[32*s +: 32] = {8'(s), 24'he0e0e0};
  end

  // TIME AND ERRORS
  longint now = 0;
  int errors = 0;

  always @(posedge clk) now <= now + 1;

  task automatic fail(string message);
    $display("ERROR cycle %0d: %s", now, message);
    errors++;
  endtask

  // FRAME TOGGLE SOURCE
  // The toggle changes every 240 cycles on a grid; jitter adds 0 or 1 cycle to single changes.
  bit toggle_running = 1'b0;
  bit jitter_always = 1'b0;
  bit jitter = 1'b0;
  int drops = 0;                 // changes still to leave out
  longint grid = 0;
  longint next_change = 0;
  longint last_change = -1000;

  always @(posedge clk) begin
    if (toggle_running && now == next_change) begin
      if (drops > 0) begin
        drops = drops - 1;
      end else begin
        frame_toggle_sync <= ~frame_toggle_sync;
        last_change <= now + 1;
      end
      grid = grid + PERIOD_CYCLES;
      next_change = grid + (jitter ? longint'($urandom_range(1)) : 0);
    end
  end

  task automatic start_toggle(longint first);
    grid = first;
    next_change = first;
    toggle_running = 1'b1;
  endtask

  task automatic slip_toggle(int cycles);
    grid = grid + cycles;
    next_change = next_change + cycles;
  endtask

  // INPUT BUFFER MODEL
  logic [7:0] addr_1;
  logic [7:0] addr_2;
  logic valid_1;
  logic valid_2;

  always @(posedge clk) begin
    valid_1 <= rd_en;
    addr_1 <= rd_addr;
    valid_2 <= valid_1;
    addr_2 <= addr_1;
    rd_data <= valid_1 ? {24'h5a5a00, addr_1} : 32'hdeadbeef;
  end

  // PERIOD TRACKING FROM THE DUT
  int pc = -1;
  int starts_since_change = 0;
  logic toggle_before = 1'b0;

  always @(posedge clk) begin
    if (frame_toggle_sync != toggle_before) begin
      starts_since_change <= 0;
    end else if (frame_start) begin
      starts_since_change <= starts_since_change + 1;
    end
    toggle_before <= frame_toggle_sync;
  end

  int periods_seen = 0;
  longint frame_start_at = 0;
  int fetch_count [LANES];
  int load_count [LANES];
  int read_count;
  int run_periods = 0;

  always @(posedge clk) begin
    if (frame_start) begin
      pc <= 1;
      frame_start_at <= now;
      periods_seen <= periods_seen + 1;
    end else if (pc >= 0) begin
      pc <= pc + 1;
    end
  end

  // SCHEDULE CHECKS
  always @(posedge clk) begin
    int cycle;
    cycle = frame_start ? 0 : pc;
    if (rst_n) begin
      if (rd_en) begin
        read_count++;
        if (cycle < 0 || cycle > 7 || int'(rd_addr[2:0]) != cycle) fail($sformatf("read at cycle %0d address %02x", cycle, rd_addr));
        if (!stat_lock) fail("read while unlocked");
        if (cycle == 0) read_half_expected = now - last_change <= 4 ? ~frame_toggle_sync : frame_toggle_sync;
        if (rd_addr[3] != read_half_expected) fail("read half not that of the last complete frame");
        if (hold_req) fail("read during hold");
      end
      for (int k = 0; k < LANES; k++) begin
        if (fetch_valid[k]) begin
          int offset;
          offset = cycle - (ROUND_START - 3);
          fetch_count[k]++;
          if (offset < 0 || offset % 4 != k || offset / 16 != int'(fetch_stage) || (offset % 16) / 4 != int'(fetch_slot)
              || int'(fetch_slot) * LANES + k >= STREAMS)
            fail($sformatf("lane %0d fetch at cycle %0d slot %0d stage %0d", k, cycle, fetch_slot, fetch_stage));
          if (hold_req || !stat_lock) fail("fetch while unlocked or in hold");
        end
        if (load_valid[k]) begin
          int stream;
          stream = int'(load_slot) * LANES + k;
          load_count[k]++;
          if (cycle != stream + 3) fail($sformatf("load of stream %0d at cycle %0d", stream, cycle));
          if (load_x[7:0] != {4'b0, rd_addr_parity_at_read, 3'(stream)} || load_x[31:8] != 24'h5a5a00)
            fail($sformatf("load_x %08x for stream %0d", load_x, stream));
          if (load_e != {8'(stream), 24'he0e0e0}) fail($sformatf("load_e %08x for stream %0d", load_e, stream));
        end
      end
      if (sweep_start && cycle != CM_RECIP_START - 5) fail($sformatf("sweep_start at cycle %0d", cycle));
    end
  end

  logic rd_addr_parity_at_read;
  logic read_half_expected;
  always @(posedge clk) if (rd_en) rd_addr_parity_at_read <= rd_addr[3];

  // PER-PERIOD COUNTS
  int expected_fetch [LANES];
  initial begin
    for (int k = 0; k < LANES; k++) expected_fetch[k] = STAGES * ((STREAMS - k + LANES - 1) / LANES);
  end

  bit ran_last = 1'b0;
  always @(posedge clk) begin
    if (frame_start) begin
      bit ran;
      ran = read_count != 0;
      if (ran) begin
        run_periods++;
        if (read_count != STREAMS) fail($sformatf("%0d reads in a period", read_count));
        for (int k = 0; k < LANES; k++) begin
          if (fetch_count[k] != expected_fetch[k]) fail($sformatf("lane %0d: %0d fetches", k, fetch_count[k]));
          if (load_count[k] != (STREAMS - k + LANES - 1) / LANES) fail($sformatf("lane %0d: %0d loads", k, load_count[k]));
        end
      end else begin
        for (int k = 0; k < LANES; k++) if (fetch_count[k] != 0) fail("fetch in a period without reads");
      end
      read_count = 0;
      for (int k = 0; k < LANES; k++) begin
        fetch_count[k] = 0;
        load_count[k] = 0;
      end
      ran_last = ran;
    end
  end

  // MBIST MODEL
  longint last_activity = 0;
  longint busy_fell = -1;
  longint start_at = -1;
  int bist_runs = 0;

  always @(posedge clk) begin
    if (rd_en || |fetch_valid || |load_valid || clear_start) last_activity <= now;
    if (mbist_start) begin
      start_at <= now;
      bist_runs++;
      if (now - last_activity < 16) fail("BIST start less than 16 cycles after the last functional access");
      if (!hold_req) fail("BIST start without hold request");
    end
    if (clear_start && busy_fell >= 0 && now - busy_fell < 16) fail("clear pass within 16 cycles of the BIST end");
  end

  task automatic run_mbist(int cycles);
    do @(negedge clk); while (!(mbist_start));
    @(negedge clk);
    mbist_busy = 1'b1;
    repeat (cycles) @(negedge clk);
    mbist_busy = 1'b0;
    busy_fell = now;
  endtask

  // SCENARIO
  // Stimulus changes and checks happen at the falling edge, between the DUT's clock edges.
  function automatic int current_cycle();
    return frame_start ? 0 : pc;
  endfunction

  task automatic pulse(ref logic signal);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  initial begin
    int relocks;
    longint lock_change;
    string note = "";
    jitter_always = $test$plusargs("jitter_always");
    jitter = jitter_always;
    if (jitter_always) note = " jitter at every toggle";
    $display("tb_sequencer LANES=%0d%s", LANES, note);
    wait_cycles(3);
    rst_n = 1'b1;
    if (!clear_start) fail("no clear_start in the first cycle after reset");
    @(negedge clk);
    if (clear_start) fail("clear_start longer than one cycle");

    // clear pass, then lock on the first change
    wait_cycles(260);
    if (stat_lock) fail("locked without a toggle");
    start_toggle(now + 17);
    do @(negedge clk); while (!(frame_toggle_sync));
    lock_change = now;
    do @(negedge clk); while (!(frame_start));
    if (now - lock_change != LOCK_OFFSET) fail($sformatf("lock offset %0d, expected %0d", now - lock_change, LOCK_OFFSET));
    else $display("lock offset %0d cycles after the synchronized toggle change", now - lock_change);
    if (!stat_lock) fail("stat_lock low after lock");
    if (frame_valid) fail("frame_valid in the first period after lock");

    // first period without work, then work; frame_valid from the third period
    @(negedge clk);
    do @(negedge clk); while (!(frame_start));
    if (frame_valid) fail("frame_valid in the second period after lock");
    @(negedge clk);
    do @(negedge clk); while (!(frame_start));
    if (!frame_valid) fail("frame_valid low in the third period after lock");
    @(negedge clk);
    if (run_periods != 1) fail($sformatf("%0d working periods before the third frame start", run_periods));

    // one-cycle jitter for 30 periods
    jitter = 1'b1;
    wait_cycles(30 * PERIOD_CYCLES);
    jitter = jitter_always;
    if (stat_alarm) fail("alarm under one-cycle jitter");
    if (relock_count != 0) fail("relock under one-cycle jitter");
    if ((frame_start_at - lock_change) % PERIOD_CYCLES != LOCK_OFFSET) fail("frame moved under jitter");

    // one missing toggle: its own period and the next do no work, no alarm
    begin
      int runs_before;
      drops = 1;
      do @(negedge clk); while (drops != 0);
      runs_before = run_periods;
      wait_cycles(4 * PERIOD_CYCLES);
      if (run_periods != runs_before + 2) fail($sformatf("%0d working periods in the four after a missing toggle", run_periods - runs_before));
      if (stat_alarm || !stat_lock) fail("alarm or lock lost after one missing toggle");
    end

    // result high-water mark
    do @(negedge clk); while (!(current_cycle() == 225 && ran_last));
    pulse(result_write);
    wait_cycles(2);
    if (frame_cycles != 8'd225) fail($sformatf("frame_cycles %0d, expected 225", frame_cycles));

    // frame slip of five cycles: alarm and exactly one relock
    slip_toggle(5);
    wait_cycles(5 * PERIOD_CYCLES);
    if (!stat_alarm) fail("no alarm after a slip of five cycles");
    if (relock_count != 1) fail($sformatf("relock count %0d after one slip", relock_count));
    if (!stat_lock) fail("not locked again after the slip");
    if ((frame_start_at - lock_change - 5) % PERIOD_CYCLES != LOCK_OFFSET
        && !(jitter_always && (frame_start_at - lock_change - 6) % PERIOD_CYCLES == LOCK_OFFSET))
      fail("frame not moved by the slip");
    pulse(alarm_clear_pulse);
    @(negedge clk);
    if (stat_alarm) fail("alarm not cleared");
    wait_cycles(4 * PERIOD_CYCLES);
    if (stat_alarm || relock_count != 1) fail("alarm or relock after the slip settled");

    // early slip: the second early toggle alone drops the lock, before a window is missed twice
    begin
      longint slipped;
      logic old;
      slip_toggle(-5);
      old = frame_toggle_sync;
      do @(negedge clk); while (frame_toggle_sync == old);
      slipped = now;
      do @(negedge clk); while (stat_lock);
      if (now - slipped > PERIOD_CYCLES + 20) fail($sformatf("lock dropped %0d cycles after an early slip", now - slipped));
      do @(negedge clk); while (!stat_lock);
      if (relock_count != 2) fail($sformatf("relock count %0d after the early slip", relock_count));
      pulse(alarm_clear_pulse);
    end

    // BIST from the ring in mid-period, acknowledged
    do @(negedge clk); while (!((current_cycle() == 100)));
    pulse(bist_start_pulse);
    if (hold_req) fail("hold request before the period boundary");
    do @(negedge clk); while (!(hold_req));
    if (current_cycle() != 0) fail($sformatf("hold request at period cycle %0d, expected 0", current_cycle()));
    wait_cycles(20);
    hold_ack = 1'b1;
    fork
      run_mbist(300);
    join_none
    do @(negedge clk); while (!(mbist_start));
    if (!include_input_buffer) fail("input buffer left out although acknowledged");
    wait_cycles(50);
    pulse(bist_start_pulse);
    do @(negedge clk); while (!(clear_start));
    if (hold_req) fail("hold request still high at the clear pass");
    hold_ack = 1'b0;
    if (bist_no_iq) fail("bist_no_iq after an acknowledged hold");
    relocks = relock_count;
    wait_cycles(3 * PERIOD_CYCLES);
    if (!stat_lock) fail("no relock after BIST");
    if (relock_count != relocks + 1) fail("relock after BIST not counted");

    // two missing changes: the alarm rises in the last cycle of the second empty window's period, together with
    // the lock loss, and the next change is the lock
    begin
      longint change_at;
      logic old;
      relocks = relock_count;
      drops = 2;
      do @(negedge clk); while (!stat_alarm);
      if (starts_since_change != 2 || current_cycle() != PERIOD_CYCLES - 1)
        fail($sformatf("alarm in cycle %0d of period %0d after the last change", current_cycle(), starts_since_change));
      if (stat_lock) fail("lock kept at the alarm");
      old = frame_toggle_sync;
      do @(negedge clk); while (frame_toggle_sync == old);
      change_at = now;
      do @(negedge clk); while (!(frame_start && stat_lock));
      if (now - change_at != LOCK_OFFSET)
        fail($sformatf("first frame start %0d cycles after the change that followed the alarm", now - change_at));
      if (relock_count != relocks + 1) fail($sformatf("relock count %0d after two missing changes", relock_count));
      pulse(alarm_clear_pulse);
      wait_cycles(3 * PERIOD_CYCLES);
      if (stat_alarm || !stat_lock) fail("alarm or lock lost after the relock");
    end

    // BIST take on the wrap that closes the second empty window: the alarm rises all the same
    drops = 2;
    do @(negedge clk); while (!(drops == 1 && current_cycle() == 100));
    pulse(bist_start_pulse);
    do @(negedge clk); while (!(stat_alarm || hold_req));
    if (!stat_alarm || hold_req || starts_since_change != 2 || current_cycle() != PERIOD_CYCLES - 1)
      fail($sformatf("alarm %0d, hold request %0d in cycle %0d of period %0d after the last change", stat_alarm,
                     hold_req, current_cycle(), starts_since_change));
    @(negedge clk);
    if (!hold_req) fail("BIST request not taken at the wrap of the alarm");
    wait_cycles(20);
    hold_ack = 1'b1;
    fork
      run_mbist(300);
    join_none
    do @(negedge clk); while (!(clear_start));
    hold_ack = 1'b0;
    wait_cycles(3 * PERIOD_CYCLES);
    if (!stat_lock) fail("no relock after the BIST run taken at the alarm");
    pulse(alarm_clear_pulse);
    @(negedge clk);
    if (stat_alarm) fail("alarm not cleared");

    // stopped frame toggle: alarm after two missing periods, lock lost
    toggle_running = 1'b0;
    wait_cycles(3 * PERIOD_CYCLES + 10);
    if (!stat_alarm) fail("no alarm with the toggle stopped");
    if (stat_lock) fail("still locked with the toggle stopped");

    // BIST from the pad while unlocked, no acknowledge
    test_mbist = 1'b1;
    wait_cycles(5);
    if (!hold_req) fail("BIST request not taken at once while unlocked");
    fork
      run_mbist(200);
    join_none
    do @(negedge clk); while (!(mbist_start));
    if (include_input_buffer) fail("input buffer included without acknowledge");
    do @(negedge clk); while (!(clear_start));
    if (!bist_no_iq) fail("bist_no_iq not set after the time-out");
    test_mbist = 1'b0;
    wait_cycles(PERIOD_CYCLES + 10);
    if (stat_lock) fail("locked without toggle after BIST");

    // restart the toggle: lock again
    start_toggle(now + 50);
    wait_cycles(4 * PERIOD_CYCLES);
    if (!stat_lock) fail("no lock after the toggle restarted");
    if (bist_runs != 3) fail($sformatf("%0d BIST runs, expected 3", bist_runs));

    if (errors == 0) $display("PASS tb_sequencer LANES=%0d%s", LANES, note);
    else $display("FAIL tb_sequencer LANES=%0d errors=%0d", LANES, errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL tb_sequencer: watchdog");
    $finish;
  end

endmodule
