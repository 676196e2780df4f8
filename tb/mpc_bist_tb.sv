`timescale 1ns / 1ps

// Memory BIST started and read back over the register ring, on RTL or on the chip netlist.
module mpc_bist_tb;

  localparam real CORE_PERIOD = 7.2338;
  localparam int  IQ_CYCLES = 15;         // core cycles per iq_clk cycle
  localparam real IQ_PHASE = 3.0;         // iq_clk edges after a core edge
  localparam real RING_PERIOD = 100.0;
  localparam real RING_PHASE = 37.3;
  localparam real RING_DELAY = 45.0;      // ring_sel and ring_di after the ring_clk rising edge
  localparam real RESET_LENGTH = 600.0;
  localparam real BIST_TIMEOUT = 200000.0;
  localparam real WATCHDOG = 400000.0;
  localparam int  MACROS = 8;             // two lanes of three banks, input and output buffer
  localparam int  CHIP_ID = 'h4D50;

  localparam int ADDR_ID = 'h00;
  localparam int ADDR_CONTROL = 'h01;
  localparam int ADDR_STATUS = 'h02;
  localparam int ADDR_BIST_MAP = 'h04;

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

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL t=%0.1f ns %s", $realtime, message);
  endtask

  function automatic string macro_name(input int index);
    case (index)
      0: return "lane 0 R bank";
      1: return "lane 0 E bank";
      2: return "lane 0 L bank";
      3: return "lane 1 R bank";
      4: return "lane 1 E bank";
      5: return "lane 1 L bank";
      6: return "input buffer";
      7: return "output buffer";
      default: return "none";
    endcase
  endfunction

  // CLOCKS
  // iq_clk runs frequency-locked to clk, since the IQ port must acknowledge the hold before the input buffer
  // is handed over. No frame is sent, so the chip stays unlocked and starts the run at once.
  int iq_count = 0;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  always @(posedge clk) begin
    if (iq_count == 0)
      iq_clk <= #(IQ_PHASE) 1'b1;
    iq_count <= (iq_count == IQ_CYCLES - 1) ? 0 : iq_count + 1;
  end

  always @(negedge clk) begin
    if (iq_count == IQ_CYCLES / 2 + 1)
      iq_clk <= #(IQ_PHASE) 1'b0;
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // REGISTER RING
  task automatic ring_access(input bit write, input int address, input int data, output logic [15:0] read_data);
    logic [23:0] frame;
    frame = {write, address[6:0], data[15:0]};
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
      if (!write && k >= 8 && k <= 23) begin
        read_data[23 - k] = ring_do;
      end
    end
  endtask

  task automatic ring_write(input int address, input int data);
    logic [15:0] unused;
    ring_access(1'b1, address, data, unused);
  endtask

  task automatic ring_read(input int address, output logic [15:0] data);
    ring_access(1'b0, address, 0, data);
  endtask

  // STUCK BIT
  // The fault holds one data output bit of one macro model from the reset on, on the port named, which the March
  // test reads in its first (port A) or second (port B) run.
  int stuck_macro = -1;
  int stuck_bit = 0;
  int stuck_value = 1;
  string stuck_port = "a";
  bit fault_on = 1'b0;

`ifdef NETLIST
  `define LANE0_R dut.\u_core.gen_lane[0].u_lane.reflection_bank.u_sram
  `define LANE0_E dut.\u_core.gen_lane[0].u_lane.energy_bank.u_sram
  `define LANE0_L dut.\u_core.gen_lane[0].u_lane.ladder_bank.u_sram
  `define LANE1_R dut.\u_core.gen_lane[1].u_lane.reflection_bank.u_sram
  `define LANE1_E dut.\u_core.gen_lane[1].u_lane.energy_bank.u_sram
  `define LANE1_L dut.\u_core.gen_lane[1].u_lane.ladder_bank.u_sram
  `define INPUT_BUFFER dut.\u_core.u_iq_port.u_buffer.u_sram
  `define OUTPUT_BUFFER dut.\u_core.u_out_port.u_buffer.u_sram
`else
  `define LANE0_R dut.u_core.gen_lane[0].u_lane.reflection_bank.u_sram
  `define LANE0_E dut.u_core.gen_lane[0].u_lane.energy_bank.u_sram
  `define LANE0_L dut.u_core.gen_lane[0].u_lane.ladder_bank.u_sram
  `define LANE1_R dut.u_core.gen_lane[1].u_lane.reflection_bank.u_sram
  `define LANE1_E dut.u_core.gen_lane[1].u_lane.energy_bank.u_sram
  `define LANE1_L dut.u_core.gen_lane[1].u_lane.ladder_bank.u_sram
  `define INPUT_BUFFER dut.u_core.u_iq_port.u_buffer.u_sram
  `define OUTPUT_BUFFER dut.u_core.u_out_port.u_buffer.u_sram
`endif

  // A constant on the right of the force, since Icarus evaluates a procedural force only once. The space after
  // each path ends the escaped instance name of the netlist.
  `define STUCK(pin) if (stuck_value == 1) force pin = 1'b1; else force pin = 1'b0;

  for (genvar b = 0; b < 32; b++) begin : gen_stuck
    initial begin
      wait (fault_on);
      if (b == stuck_bit && stuck_port == "a") begin
        case (stuck_macro)
          0: begin `STUCK(`LANE0_R .A_DOUT[b]) end
          1: begin `STUCK(`LANE0_E .A_DOUT[b]) end
          2: begin `STUCK(`LANE0_L .A_DOUT[b]) end
          3: begin `STUCK(`LANE1_R .A_DOUT[b]) end
          4: begin `STUCK(`LANE1_E .A_DOUT[b]) end
          5: begin `STUCK(`LANE1_L .A_DOUT[b]) end
          6: begin `STUCK(`INPUT_BUFFER .A_DOUT[b]) end
          7: begin `STUCK(`OUTPUT_BUFFER .A_DOUT[b]) end
          default: ;
        endcase
      end
      if (b == stuck_bit && stuck_port == "b") begin
        case (stuck_macro)
          0: begin `STUCK(`LANE0_R .B_DOUT[b]) end
          1: begin `STUCK(`LANE0_E .B_DOUT[b]) end
          2: begin `STUCK(`LANE0_L .B_DOUT[b]) end
          3: begin `STUCK(`LANE1_R .B_DOUT[b]) end
          4: begin `STUCK(`LANE1_E .B_DOUT[b]) end
          5: begin `STUCK(`LANE1_L .B_DOUT[b]) end
          6: begin `STUCK(`INPUT_BUFFER .B_DOUT[b]) end
          7: begin `STUCK(`OUTPUT_BUFFER .B_DOUT[b]) end
          default: ;
        endcase
      end
    end
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // RUN
  int          expect_map = 0;
  logic [15:0] status;
  logic [15:0] map;
  logic [15:0] data;
  bit busy_seen = 1'b0;
  real start_time;
  real done_time;

  initial begin
    if ($value$plusargs("stuck_macro=%d", stuck_macro)) begin
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      void'($value$plusargs("stuck_port=%s", stuck_port));
      if (stuck_macro < 0 || stuck_macro >= MACROS || stuck_bit < 0 || stuck_bit > 31 || stuck_value < 0
          || stuck_value > 1 || (stuck_port != "a" && stuck_port != "b")) begin
        fail("stuck bit outside the eight macros, 32 bits, ports a and b or values 0 and 1");
        $display("BENCH FAIL");
        $finish;
      end
      expect_map = 1 << stuck_macro;
      $display("fault: %s port %s data output bit %0d stuck at %0d", macro_name(stuck_macro),
               stuck_port, stuck_bit, stuck_value);
    end else begin
      $display("fault: none");
    end

    // A spoiled expectation shows that the bench fails on a wrong or missing macro.
    if ($value$plusargs("expect_map=%h", expect_map))
      $display("expected map overridden to 0x%02x", expect_map);

    // Reset
    #(RESET_LENGTH);
    rst_n = 1'b1;
    if (stuck_macro >= 0)
      fault_on = 1'b1;
    repeat (5) @(posedge ring_clk);

    ring_read(ADDR_ID, data);
    if (data !== 16'(CHIP_ID))
      fail($sformatf("ID 0x%h, expected 0x%h", data, 16'(CHIP_ID)));
    ring_read(ADDR_STATUS, status);
    if (status[5:2] !== 4'b0000)
      fail($sformatf("STATUS 0x%h before the run, BIST bits 2 to 5 must be 0", status));
    if (test_done !== 1'b0)
      fail($sformatf("test_done %b before the run", test_done));

    // Start and poll
    ring_write(ADDR_CONTROL, 'h0004);
    start_time = $realtime;
    $display("t=%0.1f ns BIST start written to CONTROL", start_time);
    status = '0;
    while (status[3] !== 1'b1 && $realtime - start_time < BIST_TIMEOUT) begin
      ring_read(ADDR_STATUS, status);
      if (status[2] === 1'b1) begin
        if (!busy_seen)
          $display("t=%0.1f ns STATUS 0x%h, busy", $realtime, status);
        busy_seen = 1'b1;
        if (test_done !== 1'b0)
          fail($sformatf("test_done %b while STATUS reads busy", test_done));
      end
    end
    done_time = $realtime;
    $display("t=%0.1f ns STATUS 0x%h", done_time, status);
    if (status[3] !== 1'b1) begin
      fail($sformatf("no BIST done within %0.0f ns of the start", BIST_TIMEOUT));
    end else begin
      if (!busy_seen)
        fail("STATUS never read busy before done");
      if (status[2] !== 1'b0)
        fail($sformatf("STATUS busy bit %b together with done", status[2]));
      if (status[5] !== 1'b0)
        fail($sformatf("STATUS bit 5 %b, the input buffer must be in the run", status[5]));
    end

    // Result
    ring_read(ADDR_BIST_MAP, map);
    $display("BIST_MAP 0x%h, test_done %b, test_fail %b, STATUS fail %b", map, test_done, test_fail, status[4]);
    for (int index = 0; index < MACROS; index++)
      $display("MACRO %0d %-14s %s", index, macro_name(index), map[index] === 1'b0 ? "pass" : "FAIL");
    if (map !== 16'(expect_map))
      fail($sformatf("BIST_MAP 0x%h, expected 0x%h", map, 16'(expect_map)));
    if (test_done !== 1'b1)
      fail($sformatf("test_done %b after the run", test_done));
    if (test_fail !== (expect_map != 0))
      fail($sformatf("test_fail %b, expected %b", test_fail, expect_map != 0));
    if (status[4] !== (expect_map != 0))
      fail($sformatf("STATUS fail bit %b, expected %b", status[4], expect_map != 0));

    $display("FIGURE bist_ring_ns %0.0f", done_time - start_time);
    $display("FIGURE simulated_ns %0.0f", $realtime);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
