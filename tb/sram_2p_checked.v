`timescale 1ns / 1ps

// The kit's two-port SRAM model with the datasheet's rule for BIST_EN changes reported at its pins.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(8)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DLY(A_DLY),
    .A_DIN(A_DIN), .A_DOUT(A_DOUT), .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM),
    .B_CLK(B_CLK), .B_MEN(B_MEN), .B_WEN(B_WEN), .B_REN(B_REN), .B_ADDR(B_ADDR), .B_DLY(B_DLY),
    .B_DIN(B_DIN), .B_DOUT(B_DOUT), .B_BM(B_BM),
    .B_BIST_CLK(B_BIST_CLK), .B_BIST_EN(B_BIST_EN), .B_BIST_MEN(B_BIST_MEN), .B_BIST_WEN(B_BIST_WEN),
    .B_BIST_REN(B_BIST_REN), .B_BIST_ADDR(B_BIST_ADDR), .B_BIST_DIN(B_BIST_DIN), .B_BIST_BM(B_BIST_BM)
  );

  // MEN QUIET AROUND BIST_EN CHANGES
  // Every port's MEN must be low at the last edge of its clock before a BIST_EN change and at the first edge
  // after it. Changes in the first microsecond are left out, since gate-level runs start from random flops
  // and the reset clears BIST_EN then.
  localparam real SETTLE_NS = 1000.0;

  reg  [3:0] changed;
  reg  [3:0] men_last;
  real       last_edge [0:3];
  real       last_period [0:3];
  integer    port;

  initial begin
    changed = 4'b0;
    men_last = 4'bx;
    for (port = 0; port < 4; port = port + 1) begin
      last_edge[port] = 0.0;
      last_period[port] = 0.0;
    end
  end

  always @(A_BIST_EN or B_BIST_EN)
    if ($realtime > SETTLE_NS)
      changed = 4'b1111;

  // A port clock that stops (iq_clk with the input stream halted) makes no access, so an edge after a gap of
  // more than twice the port's last period is not taken as the cycle next to the change.
  task quiet_edge(input integer index, input reg men_now, input [8*10:1] clock);
    real now;
    begin
      now = $realtime;
      if (changed[index] && last_period[index] > 0.0 && now - last_edge[index] <= 2.0 * last_period[index]) begin
        if (men_last[index] !== 1'b0)
          $error("BENCH FAIL t=%0.3f ns %m: MEN %b at the last %0s edge before a BIST_EN change", now,
                 men_last[index], clock);
        if (men_now !== 1'b0)
          $error("BENCH FAIL t=%0.3f ns %m: MEN %b at the first %0s edge after a BIST_EN change", now,
                 men_now, clock);
      end
      changed[index] = 1'b0;
      if (last_edge[index] > 0.0)
        last_period[index] = now - last_edge[index];
      last_edge[index] = now;
      men_last[index] = men_now;
    end
  endtask

  always @(posedge A_CLK) quiet_edge(0, A_MEN, "A_CLK");
  always @(posedge B_CLK) quiet_edge(1, B_MEN, "B_CLK");
  always @(posedge A_BIST_CLK) quiet_edge(2, A_BIST_MEN, "A_BIST_CLK");
  always @(posedge B_BIST_CLK) quiet_edge(3, B_BIST_MEN, "B_BIST_CLK");

endmodule
