// DDR sample capture from the tuner into the input buffer, with the frame toggle for the core.
module mpc_iq_port (
  input  logic        iq_clk,
  input  logic        core_clk,
  input  logic        iq_rst_n,
  input  logic        core_rst_n,
  input  logic        pad_rst_n,     // pad reset released on iq_clk

  input  logic        iq_frame,
  input  logic        iq_valid,
  input  logic [15:0] iq_d,
  input  logic        test_mode,

  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  output logic        frame_toggle_sync,
  input  logic        hold_req,
  output logic        hold_ack,

  input  logic        bist_clk,
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_expect,
  input  logic        bist_compare_a,
  input  logic        bist_compare_b,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // FALLING EDGE CAPTURE
  // I, iq_frame and iq_valid change 2 to 24 ns after the rising edge, so the
  // falling edge is the first one at which they are stable.
  logic [15:0] i_fall;
  logic        frame_fall;
  logic        valid_fall;

  always_ff @(negedge iq_clk) begin
    i_fall <= iq_d;
    frame_fall <= iq_frame;
    valid_fall <= iq_valid;
  end

  // SLOT COUNTER
  logic       running;
  logic       synced;
  logic [3:0] slot;
  logic       synced_next;
  logic [3:0] slot_next;
  logic       frame_begin;
  logic       frame_full;     // slot 7 reached since the frame began, with no reset between
  logic       frame_seen;     // a frame has begun since the pad reset
  logic       frame_change;
  logic       toggle;
  logic       parity_next;
  logic       hold_iq;
  logic       write_next;

  assign synced_next = running & (synced | frame_fall);
  assign slot_next = frame_fall ? 4'd0 : slot + 4'd1;
  assign frame_begin = synced_next & (slot_next == 4'd0);
  assign frame_change = frame_begin & (frame_full | ~frame_seen);
  assign parity_next = toggle ^ frame_change;
  assign write_next = synced_next & valid_fall & ~slot_next[3] & ~hold_iq;

  always_ff @(posedge iq_clk or negedge iq_rst_n) begin
    if (!iq_rst_n) begin
      running <= 1'b0;
      synced <= 1'b0;
      slot <= 4'd0;
    end else begin
      running <= 1'b1;
      synced <= synced_next;
      slot <= slot_next;
    end
  end

  always_ff @(posedge iq_clk or negedge iq_rst_n) begin
    if (!iq_rst_n) begin
      frame_full <= 1'b0;
    end else if (frame_begin) begin
      frame_full <= 1'b0;
    end else if (synced_next && slot_next == 4'd7) begin
      frame_full <= 1'b1;
    end
  end

  // FRAME TOGGLE
  // Only the pad reset clears the toggle, so that a soft reset on either side
  // never shows the core a false frame edge. During an IQ soft reset the toggle
  // holds its value, and the core sees the frames stop.
  // A marker that ends a frame short of slot 7, or the first marker after an
  // IQ soft reset, leaves the toggle as it is, so the new frame overwrites the
  // half of the cut one and the core sees a missing frame start. The first
  // marker after the pad reset changes it, since the core is reset with it.
  always_ff @(posedge iq_clk or negedge pad_rst_n) begin
    if (!pad_rst_n) begin
      toggle <= 1'b0;
      frame_seen <= 1'b0;
    end else begin
      toggle <= parity_next;
      frame_seen <= frame_seen | frame_begin;
    end
  end

  mpc_sync u_toggle_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(toggle),
    .q(frame_toggle_sync)
  );

  // BUFFER WRITE REGISTERS
  logic        write_en;
  logic [7:0]  write_addr;
  logic [31:0] write_data;

  always_ff @(posedge iq_clk or negedge iq_rst_n) begin
    if (!iq_rst_n) begin
      write_en <= 1'b0;
    end else begin
      write_en <= write_next;
    end
  end

  always_ff @(posedge iq_clk) begin
    write_addr <= {4'b0, parity_next, slot_next[2:0]};
    write_data <= {i_fall, iq_d};
  end

  // HOLD FOR BIST
  // The acknowledge rises one iq_clk edge after the last write enable has left
  // the macro pins, so the macro has seen MEN low at least once before BIST_EN.
  // Only the pad reset clears the hold and the acknowledge, so that an IQ soft
  // reset inside a run never lets a write reach the macro while BIST_EN is high.
  logic ack_iq;

  mpc_sync u_hold_sync (
    .clk(iq_clk),
    .rst_n(pad_rst_n),
    .d(hold_req),
    .q(hold_iq)
  );

  always_ff @(posedge iq_clk or negedge pad_rst_n) begin
    if (!pad_rst_n) begin
      ack_iq <= 1'b0;
    end else begin
      ack_iq <= hold_iq & ~write_en;
    end
  end

  mpc_sync u_ack_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(ack_iq),
    .q(hold_ack)
  );

  // INPUT BUFFER
  // Port A is written on iq_clk and port B is read by the sequencer.
  /* verilator lint_off PINCONNECTEMPTY */
  mpc_sram_2p #(
    .A_SHARES_BIST_CLOCK(1'b0)
  ) u_buffer (
    .a_clk(iq_clk),
    .a_men(write_en),
    .a_wen(write_en),
    .a_ren(1'b0),
    .a_addr(write_addr),
    .a_din(write_data),
    .a_dout(),
    .b_clk(core_clk),
    .b_men(rd_en),
    .b_wen(1'b0),
    .b_ren(rd_en),
    .b_addr(rd_addr),
    .b_din(32'd0),
    .b_dout(rd_data),
    .test_mode(test_mode),
    .bist_clk(bist_clk),
    .bist_en(bist_en),
    .bist_a_men(bist_a_men),
    .bist_a_wen(bist_a_wen),
    .bist_a_ren(bist_a_ren),
    .bist_b_men(bist_b_men),
    .bist_b_wen(bist_b_wen),
    .bist_b_ren(bist_b_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_expect(bist_expect),
    .bist_compare_a(bist_compare_a),
    .bist_compare_b(bist_compare_b),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
