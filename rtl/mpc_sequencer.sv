// Frame lock, sample-period schedule, clear pass and memory BIST hand-over.
module mpc_sequencer
  import mpc_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic             clk,
  input  logic             rst_n,

  // INPUT BUFFER AND FRAME TOGGLE
  output logic             rd_en,
  output logic [7:0]       rd_addr,
  input  logic [31:0]      rd_data,
  input  logic             frame_toggle_sync,
  output logic             hold_req,
  input  logic             hold_ack,

  // LANES
  output logic [LANES-1:0] load_valid,
  output logic [1:0]       load_slot,
  output logic [31:0]      load_x,
  output logic [31:0]      load_e,
  output logic [LANES-1:0] fetch_valid,
  output logic [1:0]       fetch_slot,
  output logic [3:0]       fetch_stage,
  output logic             clear_start,

  // CM ERROR AND DISCRIMINATOR
  input  logic [255:0]     cm_e,
  output logic             sweep_start,
  output logic             period_parity,
  input  logic             result_write,

  // OUTPUT PORT
  output logic             frame_start,
  output logic             frame_valid,
  output logic             read_parity,

  // MEMORY BIST
  input  logic             bist_start_pulse,
  input  logic             test_mbist,
  input  logic             mbist_busy,
  output logic             mbist_start,
  output logic             include_input_buffer,
  output logic             bist_no_iq,

  // STATUS
  input  logic             alarm_clear_pulse,
  output logic             stat_lock,
  output logic             stat_alarm,
  output logic [7:0]       frame_cycles,
  output logic [15:0]      relock_count
);

  localparam int LAST_CYCLE = PERIOD_CYCLES - 1;
  localparam int FETCH_FIRST = ROUND_START - 3;
  localparam int FETCH_LAST = FETCH_FIRST + STAGES * ROUND_CYCLES - 1;
  localparam int SWEEP_CYCLE = CM_RECIP_START - 5;
  localparam int QUIET_CYCLES = 16;              // longer than one iq_clk cycle

  typedef enum logic [2:0] {
    CLEAR,
    SEARCH,
    SKIP,
    RUN,
    HOLD,
    QUIET,
    BIST,
    RELEASE
  } state_t;

  // The counter runs one clock ahead of the period cycle, so that every schedule output is a plain register
  // of its decode. State and counter change together at a period boundary.
  state_t     state;
  state_t     state_next;
  logic [7:0] cycle;
  logic [7:0] cycle_next;
  logic       wrap;

  assign wrap = cycle == 8'(LAST_CYCLE);

  // FRAME TOGGLE
  logic       toggle_q;
  logic       toggle_prev;
  logic       toggle_edge;     // one cycle ahead of toggle_change
  logic       toggle_change;
  logic [1:0] steady;
  logic       steady_full;

  assign toggle_edge = frame_toggle_sync ^ toggle_q;
  assign toggle_change = toggle_q ^ toggle_prev;
  assign steady_full = steady == 2'(LOCK_STEADY_CYCLES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_q <= 1'b0;
      toggle_prev <= 1'b0;
      steady <= '0;
    end else begin
      toggle_q <= frame_toggle_sync;
      toggle_prev <= toggle_q;
      if (toggle_change) begin
        steady <= '0;
      end else if (!steady_full) begin
        steady <= steady + 2'd1;
      end
    end
  end

  // BIST REQUEST
  logic mbist_pad_sync;
  logic mbist_pad_prev;
  logic bist_pending;

  mpc_sync u_mbist_pad_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (test_mbist),
    .q     (mbist_pad_sync)
  );

  // STATE TRANSITIONS
  logic [6:0] wait_count;
  logic       hold_timeout;
  logic       quiet_done;
  logic       bist_seen_busy;
  logic       relock_pending;
  logic       slip_alarm;
  logic       miss_alarm;
  logic       frame_missing;
  logic       window_hit;
  logic       lock_now;
  logic       in_hand_over;
  logic       locked;

  assign hold_timeout = wait_count == 7'(HOLD_ACK_TIMEOUT - 1);
  assign quiet_done = wait_count == 7'(QUIET_CYCLES - 1);
  assign lock_now = state == SEARCH && !bist_pending && toggle_change && steady_full;
  assign in_hand_over = state == HOLD || state == QUIET || state == BIST || state == RELEASE;
  assign locked = state == SKIP || state == RUN;

  always_comb begin
    state_next = state;
    cycle_next = wrap ? '0 : cycle + 8'd1;
    case (state)
      CLEAR: begin
        if (wrap && bist_pending) begin
          state_next = HOLD;
        end else if (wrap) begin
          state_next = SEARCH;
        end
      end
      SEARCH: begin
        if (bist_pending) begin
          state_next = HOLD;
        end else if (lock_now) begin
          state_next = SKIP;
          cycle_next = '0;
        end
      end
      SKIP, RUN: begin
        if (wrap) begin
          if (bist_pending) begin
            state_next = HOLD;
          end else if (relock_pending || miss_alarm) begin
            state_next = SEARCH;
          end else if (frame_missing || !window_hit) begin
            state_next = SKIP;
          end else begin
            state_next = RUN;
          end
        end
      end
      HOLD: begin
        if (hold_ack || hold_timeout) begin
          state_next = QUIET;
        end
      end
      QUIET: begin
        if (quiet_done) begin
          state_next = BIST;
        end
      end
      BIST: begin
        if (bist_seen_busy && !mbist_busy) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (quiet_done) begin
          state_next = CLEAR;
          cycle_next = '0;
        end
      end
      default: begin
        state_next = CLEAR;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      cycle <= '0;
      wait_count <= '0;
      clear_start <= 1'b1;
      hold_req <= 1'b0;
      stat_lock <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      state <= state_next;
      cycle <= cycle_next;
      wait_count <= state_next == state ? wait_count + 7'd1 : '0;
      clear_start <= state_next == CLEAR && state != CLEAR;
      hold_req <= in_hand_over && !(state == RELEASE && state_next != RELEASE);
      stat_lock <= locked && !relock_pending && !slip_alarm && !miss_alarm;
      mbist_start <= state == QUIET && quiet_done;
    end
  end

  // HAND-OVER FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_pad_prev <= 1'b0;
      bist_pending <= 1'b0;
      bist_seen_busy <= 1'b0;
      include_input_buffer <= 1'b0;
      bist_no_iq <= 1'b0;
    end else begin
      mbist_pad_prev <= mbist_pad_sync;
      if (in_hand_over) begin
        bist_pending <= 1'b0;
      end else if (bist_start_pulse || (mbist_pad_sync && !mbist_pad_prev)) begin
        bist_pending <= 1'b1;
      end
      if (state == BIST) begin
        bist_seen_busy <= bist_seen_busy || mbist_busy;
      end else begin
        bist_seen_busy <= 1'b0;
      end
      if (state == HOLD) begin
        include_input_buffer <= hold_ack;
      end
      if (state_next == HOLD && state != HOLD) begin
        bist_no_iq <= 1'b0;
      end else if (state == HOLD && state_next == QUIET) begin
        bist_no_iq <= !hold_ack;
      end
    end
  end

  // FRAME CHECK
  // The check takes toggle_edge, one cycle ahead of toggle_change, so that a toggle in lead cycles 237, 238 or
  // 239 is on time (238 exactly when the lock offset holds) and the window closes at the wrap, where the state of
  // the next period is decided. A period whose window has no toggle does no work, and neither does the next one.
  // The frame the toggle still marks may have been cut short by an IQ soft reset or a stopped iq_clk, and the
  // next frame was not begun in time.
  logic in_window;
  logic toggle_seen;
  logic toggle_outside;
  logic locked_once;

  assign in_window = cycle >= 8'(LAST_CYCLE - 2);
  assign window_hit = toggle_seen || toggle_edge;
  assign slip_alarm = locked && toggle_edge && !in_window && toggle_outside;
  assign miss_alarm = locked && wrap && !window_hit && frame_missing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      toggle_outside <= 1'b0;
      relock_pending <= 1'b0;
      frame_missing <= 1'b0;
      stat_alarm <= 1'b0;
      locked_once <= 1'b0;
      relock_count <= '0;
    end else begin
      if (lock_now) begin
        toggle_seen <= 1'b0;
        toggle_outside <= 1'b0;
        relock_pending <= 1'b0;
        frame_missing <= 1'b0;
        locked_once <= 1'b1;
        if (locked_once && relock_count != 16'hffff) begin
          relock_count <= relock_count + 16'd1;
        end
      end else if (locked) begin
        if (toggle_edge) begin
          toggle_outside <= !in_window;
        end
        if (wrap) begin
          toggle_seen <= 1'b0;
          frame_missing <= !window_hit;
        end else if (toggle_edge && in_window) begin
          toggle_seen <= 1'b1;
        end
        if (slip_alarm || miss_alarm) begin
          relock_pending <= 1'b1;
        end
      end else begin
        relock_pending <= 1'b0;
        frame_missing <= 1'b0;
      end
      if (slip_alarm || miss_alarm) begin
        stat_alarm <= 1'b1;
      end else if (alarm_clear_pulse) begin
        stat_alarm <= 1'b0;
      end
    end
  end

  // PERIOD FLAGS
  // The state already holds the window's decision, and working holds it for the period. A period that follows
  // a missed window still outputs the results of the period before it.
  logic input_parity;
  logic read_half;
  logic ran_before;
  logic work_start;
  logic working;

  assign work_start = state == RUN;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_parity <= 1'b0;
      period_parity <= 1'b0;
      ran_before <= 1'b0;
      working <= 1'b0;
      frame_start <= 1'b0;
      frame_valid <= 1'b0;
    end else begin
      if (cycle == 8'd0) begin
        input_parity <= read_half;
      end
      frame_start <= cycle == 8'd0;
      if (cycle == 8'd0) begin
        period_parity <= !period_parity;
        ran_before <= work_start;
        working <= work_start;
        frame_valid <= ran_before && locked;
      end
    end
  end

  assign read_parity = !period_parity;

  // INPUT BUFFER READ
  // The half read is that of the frame begun at the toggle before this boundary's own, so it follows the
  // toggle, never a free-running count.
  assign read_half = cycle == 8'd0 ? !toggle_q : input_parity;

  logic       read_valid_1;
  logic       read_valid_2;
  logic [2:0] read_stream_1;
  logic [2:0] read_stream_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      load_valid <= '0;
    end else begin
      rd_en <= (cycle == 8'd0 ? work_start : working) && cycle < 8'(STREAMS);
      read_valid_1 <= rd_en;
      read_valid_2 <= read_valid_1;
      for (int k = 0; k < LANES; k++) begin
        load_valid[k] <= read_valid_2 && lane_of(read_stream_2) == k;
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_addr <= {4'b0, read_half, cycle[2:0]};
    read_stream_1 <= rd_addr[2:0];
    read_stream_2 <= read_stream_1;
    load_slot <= 2'(slot_of(read_stream_2));
    load_x <= rd_data;
    load_e <= cm_e[32*read_stream_2 +: 32];
  end

  // STAGE FETCH
  logic [7:0] fetch_offset;
  logic       fetch_window;

  assign fetch_offset = cycle - 8'(FETCH_FIRST);
  assign fetch_window = working && cycle >= 8'(FETCH_FIRST) && cycle <= 8'(FETCH_LAST);

  for (genvar k = 0; k < LANES; k++) begin : gen_fetch
    localparam int SLOTS = (STREAMS - k + LANES - 1) / LANES;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fetch_valid[k] <= 1'b0;
      end else begin
        fetch_valid[k] <= fetch_window && fetch_offset[1:0] == 2'(k) && 32'(fetch_offset[3:2]) < SLOTS;
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_slot <= fetch_offset[3:2];
    fetch_stage <= fetch_offset[7:4];
  end

  // DISCRIMINATOR SWEEP AND RESULT HIGH-WATER MARK
  // result_cycle follows the period cycle from the sweep on and keeps counting past the period end, so a
  // late write shows as a value above 239.
  logic [7:0] result_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_start <= 1'b0;
      result_cycle <= 8'hff;
      frame_cycles <= '0;
    end else begin
      sweep_start <= working && cycle == 8'(SWEEP_CYCLE);
      if (working && cycle == 8'(SWEEP_CYCLE)) begin
        result_cycle <= 8'(SWEEP_CYCLE);
      end else if (result_cycle != 8'hff) begin
        result_cycle <= result_cycle + 8'd1;
      end
      if (result_write && result_cycle > frame_cycles) begin
        frame_cycles <= result_cycle;
      end
    end
  end

  function automatic int lane_of(input logic [2:0] stream);
    return int'(stream) % LANES;
  endfunction

  function automatic int slot_of(input logic [2:0] stream);
    return int'(stream) / LANES;
  endfunction

endmodule
