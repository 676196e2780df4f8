// DDR capture, frame toggle, BIST hold and IQ reset of the IQ port.
`timescale 1ps/1ps
module tb_iq_port;

  localparam int CORE_PERIOD = 7234;
  localparam int IQ_PERIOD = 15 * CORE_PERIOD;
  localparam int IQ_HALF = IQ_PERIOD / 2;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic iq_clk = 1'b0;
  logic iq_rst_n;
  logic core_rst_n;
  logic pad_rst_n;

  // The resets fall from unknown, so that every asynchronous reset sees an edge.
  initial begin
    #1;
    iq_rst_n = 1'b0;
    core_rst_n = 1'b0;
    pad_rst_n = 1'b0;
  end

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(1500);
    forever begin
      iq_clk = 1'b1;
      #(IQ_HALF);
      iq_clk = 1'b0;
      #(IQ_PERIOD - IQ_HALF);
    end
  end

  // DUT
  logic        iq_frame = 1'b0;
  logic        iq_valid = 1'b0;
  logic [15:0] iq_d = 16'd0;
  logic        rd_en = 1'b0;
  logic [7:0]  rd_addr = 8'd0;
  logic [31:0] rd_data;
  logic        frame_toggle_sync;
  logic        hold_req = 1'b0;
  logic        hold_ack;
  logic        bist_fail;

  mpc_iq_port dut (
    .iq_clk, .core_clk, .iq_rst_n, .core_rst_n, .pad_rst_n,
    .iq_frame, .iq_valid, .iq_d, .test_mode(1'b0),
    .rd_en, .rd_addr, .rd_data, .frame_toggle_sync, .hold_req, .hold_ack,
    .bist_clk(core_clk), .bist_en(1'b0),
    .bist_a_men(1'b0), .bist_a_wen(1'b0), .bist_a_ren(1'b0),
    .bist_b_men(1'b0), .bist_b_wen(1'b0), .bist_b_ren(1'b0),
    .bist_addr(8'd0), .bist_din(32'd0), .bist_expect(32'd0),
    .bist_compare_a(1'b0), .bist_compare_b(1'b0), .bist_clear(1'b1),
    .bist_fail
  );

  // PAD DRIVER
  // Mode 0 switches the pads 2 ns after the launching edge, mode 1 at 24 ns,
  // mode 2 drives X from 2 to 24 ns. Mode 3 is outside the budget (60 ns) and
  // must fail.
  int          mode = 2;
  int          errors = 0;
  logic [31:0] sent [0:1][0:7];     // words of the last frame of each parity
  logic        send_frame = 1'b1;   // drive iq_frame in slot 0
  int          cut_after = -1;      // begin the next frame after this slot
  int          slot = 0;

  task automatic drive_half(input logic [15:0] value, input logic frame, input logic valid, input bit first_half);
    int early;
    int late;
    early = (mode == 3) ? 60000 : 2000;
    late = (mode == 0) ? 2000 : (mode == 3) ? 60000 : 24000;
    #(early);
    if (mode == 2) begin
      iq_d = 16'hxxxx;
      if (first_half) begin
        iq_frame = 1'bx;
        iq_valid = 1'bx;
      end
      #(late - early);
    end else if (late > early) begin
      #(late - early);
    end
    iq_d = value;
    if (first_half) begin
      iq_frame = frame;
      iq_valid = valid;
    end
  endtask

  // REFERENCE MODEL
  // At each rising edge the port takes the slot launched at the edge before.
  // A frame begins at a marker, or 16 slots after the last one once the port
  // has found the frames. Its start changes the parity only if the frame it
  // ends reached slot 7 with no IQ reset since its own start, or if it is the
  // first frame since the pad reset.
  logic        parity = 1'b0;       // frame toggle, the parity of the frame being stored
  logic        synced = 1'b0;
  logic        frame_full = 1'b0;
  logic        frame_seen = 1'b0;
  int          last_slot = 15;
  logic        last_marker = 1'b0;
  logic [31:0] last_word;

  task automatic take_slot();
    if (!pad_rst_n) begin
      parity = 1'b0;
      frame_seen = 1'b0;
    end
    if (!iq_rst_n) begin
      synced = 1'b0;
      frame_full = 1'b0;
    end else begin
      if (last_slot == 0 && (last_marker || synced)) begin
        if (frame_full || !frame_seen) begin
          parity = ~parity;
        end
        synced = 1'b1;
        frame_full = 1'b0;
        frame_seen = 1'b1;
      end else if (synced && last_slot == 7) begin
        frame_full = 1'b1;
      end
      if (synced && last_slot < 8) begin
        sent[parity][last_slot] = last_word;
      end
    end
  endtask

  // TUNER
  // The forked drivers take their arguments only when they start, after the
  // slot count has moved on, so the slot's values are kept in variables.
  logic [15:0] word_i;
  logic [15:0] word_q;
  logic        slot_frame;
  logic        slot_valid;

  always @(posedge iq_clk) begin
    take_slot();
    word_i = $urandom;
    word_q = $urandom;
    if (cut_after >= 0 && slot == cut_after + 1) begin
      slot = 0;
      cut_after = -1;
    end
    last_slot = slot;
    last_word = {word_i, word_q};
    slot_frame = send_frame && slot == 0;
    last_marker = slot_frame;
    slot_valid = slot < 8;
    fork
      drive_half(word_i, slot_frame, slot_valid, 1'b1);
      begin
        #(IQ_HALF);
        drive_half(word_q, 1'b0, 1'b0, 1'b0);
      end
    join_none
    slot = (slot + 1) % 16;
  end

  // CORE SIDE READ
  task automatic read_word(input logic [7:0] addr, output logic [31:0] data);
    @(posedge core_clk);
    #1;
    rd_en = 1'b1;
    rd_addr = addr;
    @(posedge core_clk);
    #1;
    rd_en = 1'b0;
    @(posedge core_clk);
    #1;
    data = rd_data;
  endtask

  task automatic check_frame(input string label);
    logic [31:0] data;
    if (frame_toggle_sync !== parity) begin
      $display("FAIL %s: frame toggle %b, expected %b", label, frame_toggle_sync, parity);
      errors++;
    end
    for (int s = 0; s < 8; s++) begin
      read_word({4'b0, parity, s[2:0]}, data);
      if (data !== sent[parity][s]) begin
        $display("FAIL %s parity %0d slot %0d: read %h expected %h", label, parity, s, data, sent[parity][s]);
        errors++;
      end
    end
  endtask

  // FRAME TOGGLE MONITOR
  int   toggle_changes = 0;
  int   toggles_before = 0;
  logic toggle_last = 1'b0;

  always @(posedge core_clk) begin
    if (frame_toggle_sync !== toggle_last) begin
      toggle_changes++;
    end
    toggle_last <= frame_toggle_sync;
  end

  task automatic check_toggles(input int expected, input string label);
    if (toggle_changes != expected) begin
      $display("FAIL %s: frame toggle changed %0d times, expected %0d", label, toggle_changes - toggles_before,
               expected - toggles_before);
      errors++;
    end
  endtask

  // MEN MONITOR
  // No write may reach the macro while the acknowledge is up or the port is in
  // reset.
  int quiet_writes = 0;

  always @(posedge iq_clk) begin
    if (dut.u_buffer.a_men && (hold_ack || !iq_rst_n)) begin
      quiet_writes++;
    end
  end

  // From the acknowledge to the end of the request, the acknowledge stays up and
  // nothing is written, whatever reset the port sees.
  logic held = 1'b0;
  int   held_writes = 0;
  int   acknowledge_drops = 0;

  always @(posedge hold_ack) begin
    held = 1'b1;
  end

  always @(negedge hold_req) begin
    held = 1'b0;
  end

  always @(negedge hold_ack) begin
    if (hold_req) begin
      acknowledge_drops++;
    end
  end

  always @(posedge iq_clk) begin
    if (held && dut.u_buffer.a_men) begin
      held_writes++;
    end
  end

  // The macro must have seen MEN low on an iq_clk edge before the acknowledge.
  logic men_at_last_edge = 1'b0;
  int   acknowledges = 0;

  always @(posedge iq_clk) begin
    men_at_last_edge <= dut.u_buffer.a_men;
  end

  always @(posedge hold_ack) begin
    acknowledges++;
    if (men_at_last_edge !== 1'b0) begin
      $display("FAIL hold acknowledged before the macro saw MEN low");
      errors++;
    end
  end

  // Wait until the word of slot 9 has been driven, so that the frame just
  // finished is complete in the buffer.
  task automatic wait_slot(input int target);
    do begin
      @(posedge iq_clk);
      #1;
    end while (slot != target);
  endtask

  initial begin
    void'($value$plusargs("mode=%d", mode));
    $display("pad mode %0d", mode);

    // reset
    #(3 * IQ_PERIOD);
    pad_rst_n = 1'b1;
    iq_rst_n = 1'b1;
    core_rst_n = 1'b1;

    repeat (3) @(posedge core_clk);
    #1;
    if ((^{frame_toggle_sync, hold_ack}) === 1'bx) begin
      $display("FAIL unknown core-side output after reset");
      errors++;
    end

    // normal capture, several frames
    wait_slot(15);
    for (int frame = 0; frame < 4; frame++) begin
      wait_slot(10);
      check_frame("normal");
    end
    if (toggle_changes < 3) begin
      $display("FAIL frame toggle changed %0d times in four frames", toggle_changes);
      errors++;
    end

    // missing frame marker: the counter keeps the frame
    wait_slot(1);
    send_frame = 1'b0;
    wait_slot(10);
    check_frame("no marker");
    send_frame = 1'b1;
    wait_slot(10);
    check_frame("marker back");

    // marker after slot 6: the new frame takes the half of the cut one
    wait_slot(3);
    toggles_before = toggle_changes;
    cut_after = 6;
    wait_slot(10);
    check_toggles(toggles_before, "marker after slot 6");
    check_frame("frame after a cut after slot 6");
    wait_slot(10);
    check_toggles(toggles_before + 1, "marker after a frame cut after slot 6");
    check_frame("second frame after a cut after slot 6");

    // marker after slot 7: the frame is complete
    wait_slot(3);
    toggles_before = toggle_changes;
    cut_after = 7;
    wait_slot(10);
    check_toggles(toggles_before + 1, "marker after slot 7");
    check_frame("frame after a cut after slot 7");

    // hold for BIST: writes stop while acknowledged, resume after release
    wait_slot(3);
    @(posedge core_clk);
    hold_req = 1'b1;
    wait (hold_ack === 1'b1);
    repeat (40) @(posedge iq_clk);
    @(posedge core_clk);
    hold_req = 1'b0;
    wait (hold_ack === 1'b0);
    wait_slot(15);
    wait_slot(10);
    check_frame("after hold");

    // IQ reset during a hold, released in the slot before a marker: the port
    // stays held through two markers
    wait_slot(3);
    @(posedge core_clk);
    hold_req = 1'b1;
    wait (hold_ack === 1'b1);
    wait_slot(4);
    #(3000);
    iq_rst_n = 1'b0;
    repeat (28) @(posedge iq_clk);
    #(5000);
    iq_rst_n = 1'b1;
    wait_slot(15);
    wait_slot(10);
    wait_slot(15);
    wait_slot(10);
    @(posedge core_clk);
    hold_req = 1'b0;
    wait (hold_ack === 1'b0);
    wait_slot(15);
    wait_slot(10);
    check_frame("after an IQ reset during a hold");

    // IQ soft reset in mid-frame: nothing stored, toggle frozen, and the first
    // marker after it leaves the toggle as it is
    wait_slot(4);
    #(3000);
    iq_rst_n = 1'b0;
    toggles_before = toggle_changes;
    repeat (40) @(posedge iq_clk);
    check_toggles(toggles_before, "during the IQ reset");
    #(5000);
    iq_rst_n = 1'b1;
    wait_slot(15);
    wait_slot(10);
    check_toggles(toggles_before, "first marker after the IQ reset");
    check_frame("after IQ reset");
    wait_slot(10);
    check_toggles(toggles_before + 1, "second marker after the IQ reset");
    check_frame("second frame after IQ reset");

    // core reset leaves the toggle flop alone
    @(posedge core_clk);
    core_rst_n = 1'b0;
    repeat (5) @(posedge core_clk);
    core_rst_n = 1'b1;
    wait_slot(10);
    check_frame("after core reset");

    // pad reset in mid-frame: the first marker after it changes the toggle
    wait_slot(4);
    #(3000);
    pad_rst_n = 1'b0;
    iq_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (20) @(posedge iq_clk);
    #(5000);
    pad_rst_n = 1'b1;
    iq_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    if (frame_toggle_sync !== 1'b0) begin
      $display("FAIL frame toggle %b after the pad reset", frame_toggle_sync);
      errors++;
    end
    wait_slot(15);
    wait_slot(10);
    if (frame_toggle_sync !== 1'b1) begin
      $display("FAIL first marker after the pad reset left the frame toggle at %b", frame_toggle_sync);
      errors++;
    end
    check_frame("after pad reset");

    if (acknowledges != 2) begin
      $display("FAIL %0d hold acknowledges", acknowledges);
      errors++;
    end
    if (quiet_writes != 0 || held_writes != 0) begin
      $display("FAIL %0d writes while acknowledged or in reset, %0d between acknowledge and release", quiet_writes,
               held_writes);
      errors++;
    end
    if (acknowledge_drops != 0) begin
      $display("FAIL hold acknowledge fell %0d times while requested", acknowledge_drops);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_iq_port mode %0d", mode);
    end else begin
      $display("FAIL tb_iq_port mode %0d: %0d errors", mode, errors);
    end
    $finish;
  end

endmodule
