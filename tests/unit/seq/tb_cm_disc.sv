// Discriminator unit test against vectors of the bit-exact model.
module tb_cm_disc;
  import mpc_pkg::*;

  localparam int PERIODS = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clear_start = 1'b0;
  logic sweep_start = 1'b0;
  logic period_parity = 1'b0;
  logic y_valid = 1'b0;
  logic [2:0] y_stream = '0;
  logic [31:0] y = '0;
  logic [255:0] cm_e;
  logic recip_l_valid;
  logic [31:0] recip_l_operand;
  logic [15:0] recip_l_mant;
  logic [4:0] recip_l_shift;
  logic out_wr_en;
  logic [7:0] out_wr_addr;
  logic [31:0] out_wr_data;

  mpc_cm_disc u_dut (.error_clk(clk), .*);

  /* verilator lint_off PINCONNECTEMPTY */
  mpc_recip u_recip (
    .clk(clk), .l_valid(recip_l_valid), .l_operand(recip_l_operand), .s_valid(1'b0), .s_operand(32'd0),
    .l_mant(recip_l_mant), .l_shift(recip_l_shift), .l_out_valid(), .s_mant(), .s_shift(), .s_out_valid()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always #5 clk = ~clk;

  logic [31:0] vectors [3 * STREAMS * PERIODS];
  int lanes;
  int delay;
  int errors = 0;
  int cycle = 0;
  int period = -1;
  int written [STREAMS];
  int last_write = 0;

  function automatic int arrival(int stream);
    return 201 + 4 * (stream / lanes) + stream % lanes + delay;
  endfunction

  // STIMULUS
  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) path = "disc_vectors.hex";
    if (!$value$plusargs("lanes=%d", lanes)) lanes = 2;
    if (!$value$plusargs("delay=%d", delay)) delay = 0;
    $readmemh(path, vectors);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    clear_start <= 1'b1;
    @(posedge clk);
    clear_start <= 1'b0;
    repeat (20) @(posedge clk);
    for (int p = 0; p < PERIODS; p++) begin
      for (int c = 0; c < PERIOD_CYCLES; c++) begin
        cycle <= c;
        period <= p;
        if (c == 0) period_parity <= p[0];
        sweep_start <= c == CM_RECIP_START - 5;
        y_valid <= 1'b0;
        y_stream <= '0;
        y <= '0;
        for (int s = 0; s < STREAMS; s++) begin
          if (c == arrival(s)) begin
            y_valid <= 1'b1;
            y_stream <= 3'(s);
            y <= vectors[3 * (STREAMS * p + s)];
          end
        end
        @(posedge clk);
      end
    end
    repeat (40) @(posedge clk);
    if (errors == 0) $display("PASS tb_cm_disc lanes=%0d delay=%0d last write cycle %0d", lanes, delay, last_write);
    else $display("FAIL tb_cm_disc lanes=%0d delay=%0d errors=%0d", lanes, delay, errors);
    $finish;
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n && period >= 0) begin
      if (recip_l_valid && cycle < CM_RECIP_START) begin
        $display("ERROR period %0d cycle %0d: reciprocal operand before cycle %0d", period, cycle, CM_RECIP_START);
        errors++;
      end
      if (!recip_l_valid && recip_l_operand != 0) begin
        $display("ERROR period %0d cycle %0d: operand not zero while idle", period, cycle);
        errors++;
      end
      if (cycle == 0) begin
        for (int s = 0; s < STREAMS; s++) begin
          if (period > 0 && written[s] != 1) begin
            $display("ERROR period %0d stream %0d written %0d times", period - 1, s, written[s]);
            errors++;
          end
          if (period > 0 && cm_e[32*s +: 32] != vectors[3 * (STREAMS * (period - 1) + s) + 2]) begin
            $display("ERROR period %0d stream %0d error %08x expected %08x", period - 1, s, cm_e[32*s +: 32],
                     vectors[3 * (STREAMS * (period - 1) + s) + 2]);
            errors++;
          end
          written[s] = 0;
        end
      end
      if (out_wr_en) begin
        int s;
        s = int'(out_wr_addr[2:0]);
        written[s]++;
        if (cycle > last_write) last_write = cycle;
        if (cycle > RESULT_DEADLINE || cycle < CM_RECIP_START) begin
          $display("ERROR period %0d stream %0d written in cycle %0d", period, s, cycle);
          errors++;
        end
        if (out_wr_addr[7:3] != {4'b0, period[0]}) begin
          $display("ERROR period %0d stream %0d address %02x", period, s, out_wr_addr);
          errors++;
        end
        if (out_wr_data != vectors[3 * (STREAMS * period + s) + 1]) begin
          $display("ERROR period %0d stream %0d word %08x expected %08x", period, s, out_wr_data,
                   vectors[3 * (STREAMS * period + s) + 1]);
          errors++;
        end
      end
    end
  end

endmodule
