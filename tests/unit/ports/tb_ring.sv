// Ring protocol, register map and core handshake of the register ring.
`timescale 1ps/1ps
module tb_ring;

  localparam int RING_PERIOD = 100000;
  localparam int CORE_PERIOD = 7234;
  localparam int INPUT_DELAY = 45000;

  // CLOCKS AND RESETS
  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic pad_rst_n;
  logic core_pad_rst_n;

  // The resets fall from unknown, so that every asynchronous reset sees an edge.
  initial begin
    #1;
    pad_rst_n = 1'b0;
    core_pad_rst_n = 1'b0;
  end

  initial begin
    #(31700);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // DUT
  logic        ring_sel = 1'b0;
  logic        ring_di = 1'b0;
  logic        ring_do;
  logic        core_soft_reset;
  logic        iq_soft_reset;
  logic        bist_start_pulse;
  logic        alarm_clear_pulse;
  logic        stat_lock = 1'b0;
  logic        stat_alarm = 1'b0;
  logic        bist_busy = 1'b0;
  logic        bist_done = 1'b0;
  logic        bist_fail = 1'b0;
  logic        bist_no_iq = 1'b0;
  logic [7:0]  frame_cycles = 8'd0;
  logic [13:0] bist_map = 14'd0;
  logic [15:0] relock_count = 16'd0;

  mpc_ring dut (
    .ring_clk, .core_clk, .pad_rst_n, .core_pad_rst_n,
    .ring_sel, .ring_di, .ring_do,
    .core_soft_reset, .iq_soft_reset, .bist_start_pulse, .alarm_clear_pulse,
    .stat_lock, .stat_alarm, .bist_busy, .bist_done, .bist_fail, .bist_no_iq,
    .frame_cycles, .bist_map, .relock_count
  );

  int errors = 0;
  int flip_bit = -1;      // corrupts this bit of every transaction when set

  // RING MASTER
  // Drives ring_sel and ring_di 45 ns after each rising edge and samples
  // ring_do on the rising edges, as the board does.
  task automatic transaction(input logic write, input logic [6:0] addr, input logic [15:0] data,
                             input int bits, output logic [15:0] read_value);
    logic [23:0] frame;
    frame = {write, addr, data};
    if (flip_bit >= 0) begin
      frame[flip_bit] = ~frame[flip_bit];
    end
    read_value = 16'd0;
    for (int k = 0; k < bits; k++) begin
      @(posedge ring_clk);
      if (k >= 9) begin
        read_value = {read_value[14:0], ring_do};
      end else if (ring_do !== 1'b0) begin
        $display("FAIL ring_do high before the data bits");
        errors++;
      end
      #(INPUT_DELAY);
      ring_sel = 1'b1;
      ring_di = frame[23 - k];
    end
    @(posedge ring_clk);
    if (bits == 24) begin
      read_value = {read_value[14:0], ring_do};
    end
    #(INPUT_DELAY);
    ring_sel = 1'b0;
    ring_di = 1'b0;
  endtask

  task automatic ring_read(input logic [6:0] addr, output logic [15:0] value);
    transaction(1'b0, addr, 16'hA5C3, 24, value);
  endtask

  task automatic ring_write(input logic [6:0] addr, input logic [15:0] data);
    logic [15:0] quiet;
    transaction(1'b1, addr, data, 24, quiet);
    if (quiet !== 16'd0) begin
      $display("FAIL ring_do carried %h during a write", quiet);
      errors++;
    end
  endtask

  task automatic expect_read(input logic [6:0] addr, input logic [15:0] expected, input string label);
    logic [15:0] value;
    ring_read(addr, value);
    if (value !== expected) begin
      $display("FAIL %s: address %h read %h expected %h", label, addr, value, expected);
      errors++;
    end
  endtask

  // RING_DO MONITOR
  // ring_do may be high only while a read transaction is selected.
  always @(posedge ring_clk) begin
    if (!ring_sel && ring_do !== 1'b0 && pad_rst_n) begin
      #1;
      if (!ring_sel && ring_do !== 1'b0) begin
        $display("FAIL ring_do high outside a transaction at %0t", $time);
        errors++;
      end
    end
  end

  // PULSE COUNTERS
  int bist_pulses = 0;
  int alarm_pulses = 0;

  always @(posedge core_clk) begin
    if (bist_start_pulse === 1'b1) begin
      bist_pulses++;
    end
    if (alarm_clear_pulse === 1'b1) begin
      alarm_pulses++;
    end
  end

  // REFRESH INTERVAL
  int refresh_last = 0;
  int refresh_max = 0;
  int ring_edges = 0;

  always @(posedge ring_clk) begin
    ring_edges++;
    if (!pad_rst_n) begin
      refresh_last = 0;
    end else if (dut.refresh) begin
      if (refresh_last > 0 && ring_edges - refresh_last > refresh_max) begin
        refresh_max = ring_edges - refresh_last;
      end
      refresh_last = ring_edges;
    end
  end

  // STATUS STRESS
  // RELOCK_COUNT alternates between two complements on every core cycle, so a
  // read that mixed two snapshots would show a third value.
  logic stress = 1'b0;

  always @(posedge core_clk) begin
    if (stress) begin
      relock_count <= ~relock_count;
    end
  end

  logic [15:0] value;
  int          pulses_before;
  int          edge_at_write;

  initial begin
    void'($value$plusargs("flip_bit=%d", flip_bit));

    // reset; ring_sel high through the release must start nothing
    ring_sel = 1'b1;
    #(500000);
    pad_rst_n = 1'b1;
    core_pad_rst_n = 1'b1;
    repeat (30) @(posedge ring_clk);
    #(INPUT_DELAY);
    if ((^{ring_do, core_soft_reset, iq_soft_reset, bist_start_pulse, alarm_clear_pulse}) === 1'bx) begin
      $display("FAIL unknown ring output after reset");
      errors++;
    end
    if (dut.active) begin
      $display("FAIL transaction started by ring_sel held high through reset");
      errors++;
    end
    ring_sel = 1'b0;
    repeat (2) @(posedge ring_clk);

    // identification and control
    expect_read(7'h00, 16'h4D50, "ID");
    expect_read(7'h01, 16'h0000, "CONTROL after reset");
    ring_write(7'h01, 16'h0001);
    if (core_soft_reset !== 1'b1 || iq_soft_reset !== 1'b0) begin
      $display("FAIL core soft reset not set by the write");
      errors++;
    end
    expect_read(7'h00, 16'h4D50, "ID during a core soft reset");
    expect_read(7'h01, 16'h0001, "CONTROL bit 0");
    ring_write(7'h01, 16'h0002);
    if (core_soft_reset !== 1'b0 || iq_soft_reset !== 1'b1) begin
      $display("FAIL IQ soft reset not set by the write");
      errors++;
    end
    expect_read(7'h01, 16'h0002, "CONTROL bit 1");
    ring_write(7'h01, 16'h0000);
    expect_read(7'h01, 16'h0000, "CONTROL cleared");

    // the write takes effect at the 24th edge, not earlier
    fork
      ring_write(7'h01, 16'h0001);
      begin
        repeat (24) @(posedge ring_clk);
        #1;
        if (core_soft_reset !== 1'b0) begin
          $display("FAIL write took effect before the 24th edge");
          errors++;
        end
        @(posedge ring_clk);
        #1;
        if (core_soft_reset !== 1'b1) begin
          $display("FAIL write not in effect after the 24th edge");
          errors++;
        end
      end
    join
    ring_write(7'h01, 16'h0000);

    // pulses: one per request, bits 2 and 3 read back 0
    pulses_before = bist_pulses;
    ring_write(7'h01, 16'h0004);
    repeat (8) @(posedge ring_clk);
    if (bist_pulses - pulses_before != 1 || alarm_pulses != 0) begin
      $display("FAIL BIST start gave %0d pulses, alarm clear %0d", bist_pulses - pulses_before, alarm_pulses);
      errors++;
    end
    expect_read(7'h01, 16'h0000, "CONTROL bit 2 reads 0");
    ring_write(7'h01, 16'h0008);
    repeat (8) @(posedge ring_clk);
    if (alarm_pulses != 1 || bist_pulses - pulses_before != 1) begin
      $display("FAIL alarm clear gave %0d pulses", alarm_pulses);
      errors++;
    end
    ring_write(7'h01, 16'h000C);
    repeat (8) @(posedge ring_clk);
    if (alarm_pulses != 2 || bist_pulses - pulses_before != 2) begin
      $display("FAIL combined write gave %0d and %0d pulses", bist_pulses - pulses_before, alarm_pulses);
      errors++;
    end

    // unmapped addresses
    expect_read(7'h06, 16'h0000, "unmapped 0x06");
    expect_read(7'h7F, 16'h0000, "unmapped 0x7F");
    ring_write(7'h41, 16'hFFFF);
    ring_write(7'h7F, 16'hFFFF);
    repeat (8) @(posedge ring_clk);
    if (core_soft_reset !== 1'b0 || iq_soft_reset !== 1'b0 || alarm_pulses != 2 || bist_pulses - pulses_before != 2) begin
      $display("FAIL write to an unmapped address had an effect");
      errors++;
    end
    expect_read(7'h01, 16'h0000, "CONTROL after unmapped writes");
    ring_write(7'h00, 16'h1234);
    expect_read(7'h00, 16'h4D50, "ID after a write to it");

    // dropped transaction: select falls after 12 bits
    transaction(1'b1, 7'h01, 16'h0003, 12, value);
    repeat (2) @(posedge ring_clk);
    if (core_soft_reset !== 1'b0 || iq_soft_reset !== 1'b0) begin
      $display("FAIL short transaction wrote CONTROL");
      errors++;
    end
    expect_read(7'h00, 16'h4D50, "ID after a dropped transaction");

    // select held past 24 bits starts nothing until it has been low; the bits
    // after a read of ID would write CONTROL if they were taken
    begin
      logic [47:0] stream;
      stream = {1'b0, 7'h00, 16'h0000, 1'b1, 7'h01, 16'h0003};
      for (int k = 0; k < 48; k++) begin
        @(posedge ring_clk);
        #(INPUT_DELAY);
        ring_sel = 1'b1;
        ring_di = stream[47 - k];
      end
      @(posedge ring_clk);
      #(INPUT_DELAY);
      ring_sel = 1'b0;
      ring_di = 1'b0;
      repeat (2) @(posedge ring_clk);
    end
    if (core_soft_reset !== 1'b0 || iq_soft_reset !== 1'b0) begin
      $display("FAIL select held high wrote CONTROL");
      errors++;
    end
    expect_read(7'h01, 16'h0000, "CONTROL after a long select");

    // status snapshot
    stat_lock = 1'b1;
    bist_done = 1'b1;
    bist_no_iq = 1'b1;
    frame_cycles = 8'hE5;
    bist_map = 11'h5A5;
    relock_count = 16'h1234;
    repeat (10) @(posedge ring_clk);
    expect_read(7'h02, 16'h0029, "STATUS");
    expect_read(7'h03, 16'h00E5, "FRAME_CYCLES");
    expect_read(7'h04, 16'h05A5, "BIST_MAP");
    expect_read(7'h05, 16'h1234, "RELOCK_COUNT");
    stat_lock = 1'b0;
    stat_alarm = 1'b1;
    bist_busy = 1'b1;
    bist_done = 1'b0;
    bist_fail = 1'b1;
    bist_no_iq = 1'b0;
    frame_cycles = 8'h1A;
    bist_map = 11'h25A;
    relock_count = 16'hFFFF;
    repeat (10) @(posedge ring_clk);
    expect_read(7'h02, 16'h0016, "STATUS changed");
    expect_read(7'h03, 16'h001A, "FRAME_CYCLES changed");
    expect_read(7'h04, 16'h025A, "BIST_MAP changed");
    expect_read(7'h05, 16'hFFFF, "RELOCK_COUNT changed");

    // whole snapshots under a changing core word
    relock_count = 16'h00FF;
    stress = 1'b1;
    for (int k = 0; k < 20; k++) begin
      ring_read(7'h05, value);
      if (value !== 16'h00FF && value !== 16'hFF00) begin
        $display("FAIL mixed snapshot %h", value);
        errors++;
      end
    end
    stress = 1'b0;

    // pad reset in mid-transaction drops it
    fork
      transaction(1'b1, 7'h01, 16'h0003, 24, value);
      begin
        repeat (10) @(posedge ring_clk);
        #(20000);
        pad_rst_n = 1'b0;
        core_pad_rst_n = 1'b0;
        #(300000);
        pad_rst_n = 1'b1;
        core_pad_rst_n = 1'b1;
      end
    join
    repeat (2) @(posedge ring_clk);
    if (core_soft_reset !== 1'b0 || iq_soft_reset !== 1'b0) begin
      $display("FAIL transaction cut by the pad reset wrote CONTROL");
      errors++;
    end
    expect_read(7'h00, 16'h4D50, "ID after the pad reset");

    // earliest transaction: select low on the first edge after the release
    @(posedge ring_clk);
    #1;
    pad_rst_n = 1'b0;
    core_pad_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #1;
    pad_rst_n = 1'b1;
    core_pad_rst_n = 1'b1;
    expect_read(7'h00, 16'h4D50, "ID on the first edge after the reset");

    $display("snapshot refreshed every %0d ring_clk cycles at most", refresh_max);
    if (refresh_max == 0 || refresh_max > 3) begin
      $display("FAIL snapshot refresh interval %0d", refresh_max);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_ring");
    end else begin
      $display("FAIL tb_ring: %0d errors", errors);
    end
    $finish;
  end

endmodule
