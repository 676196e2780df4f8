// Memory BIST from the test_mbist pad on the whole chip, with the MEN-quiet assertions of every wrapper.
`timescale 1ns/1ps
module tb_chip_bist;

  logic        clk = 1'b0;
  logic        iq_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mbist = 1'b0;
  logic        iq_running = 1'b1;
  wire         out_clk;
  wire         out_frame;
  wire         out_valid;
  wire  [15:0] out_d;
  wire         ring_do;
  wire         stat_lock;
  wire         stat_alarm;
  wire         test_done;
  wire         test_fail;
  logic        iq_frame = 1'b0;
  logic [3:0]  iq_slot = '0;
  int          errors = 0;
  int          out_valid_during_bist = 0;

  mpc_chip u_chip (
    .iq_clk(iq_clk), .iq_frame(iq_frame), .iq_valid(iq_slot < 4'd8), .iq_d(16'h1234),
    .out_clk, .out_frame, .out_valid, .out_d,
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_sel(1'b0), .ring_di(1'b0), .ring_do,
    .stat_lock, .stat_alarm,
    .test_mode(1'b0), .test_se(1'b0), .test_mbist(test_mbist), .test_done, .test_fail
  );

  always #3.6169 clk = ~clk;
  always #50.0 ring_clk = ~ring_clk;

  // 15 core cycles per iq_clk cycle, 16 slots per frame
  always begin
    #54.2535;
    if (iq_running) begin
      iq_clk = ~iq_clk;
    end
  end

  always @(posedge iq_clk) begin
    iq_slot <= iq_slot + 4'd1;
    iq_frame <= iq_slot == 4'd15;
  end

  always @(posedge clk) begin
    if (u_chip.u_core.mbist_busy && out_valid) begin
      out_valid_during_bist++;
    end
  end

  // Deliberate breach: the output buffer's write port stays on while BIST_EN rises
  initial begin
    if ($test$plusargs("breach")) begin
      wait (u_chip.u_core.bist_en === 1'b1);
      force u_chip.u_core.u_out_port.u_buffer.a_men = 1'b1;
      repeat (2) @(posedge clk);
      release u_chip.u_core.u_out_port.u_buffer.a_men;
    end
  end

  // test_fail must already hold the result when test_done rises
  task automatic run_bist(input string name, input logic expect_fail);
    test_mbist = 1'b1;
    fork
      begin
        wait (test_done === 1'b0);
        wait (test_done === 1'b1);
      end
      begin
        #2ms;
      end
    join_any
    disable fork;
    test_mbist = 1'b0;
    if (test_done !== 1'b1) begin
      $display("FAIL %s: no test_done", name);
      errors++;
    end else if (test_fail !== expect_fail) begin
      $display("FAIL %s: test_fail %b, expected %b", name, test_fail, expect_fail);
      errors++;
    end else begin
      $display("%s: test_done at %0.1f us, test_fail %b", name, $realtime / 1000.0, test_fail);
    end
  endtask

  initial begin
    #1us;
    rst_n = 1'b1;
    wait (stat_lock === 1'b1);
    $display("locked at %0.1f us", $realtime / 1000.0);
    #50us;

    run_bist("BIST in traffic", 1'b0);
    wait (stat_lock === 1'b1);
    #20us;

    // Stopped iq_clk: the input buffer is left out and the run reports a failure
    iq_running = 1'b0;
    #10us;
    run_bist("BIST with iq_clk stopped", 1'b1);
    iq_running = 1'b1;

    if (out_valid_during_bist != 0) begin
      $display("FAIL out_valid high in %0d cycles of a BIST run", out_valid_during_bist);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_chip_bist");
    end else begin
      $display("FAIL tb_chip_bist with %0d errors", errors);
    end
    $finish;
  end

endmodule
