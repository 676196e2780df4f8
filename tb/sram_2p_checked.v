// Kit two-port SRAM model that checks MEN at its pins around BIST_EN changes and on functional ports during BIST.
`timescale 1ns / 1ps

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
  sram_men_quiet #(.PORT("A_CLK"), .FUNCTIONAL(1)) u_quiet_a (
    .clk(A_CLK), .men(A_MEN), .bist_en({A_BIST_EN, B_BIST_EN})
  );
  sram_men_quiet #(.PORT("B_CLK"), .FUNCTIONAL(1)) u_quiet_b (
    .clk(B_CLK), .men(B_MEN), .bist_en({A_BIST_EN, B_BIST_EN})
  );
  sram_men_quiet #(.PORT("A_BIST_CLK"), .FUNCTIONAL(0)) u_quiet_a_bist (
    .clk(A_BIST_CLK), .men(A_BIST_MEN), .bist_en({A_BIST_EN, B_BIST_EN})
  );
  sram_men_quiet #(.PORT("B_BIST_CLK"), .FUNCTIONAL(0)) u_quiet_b_bist (
    .clk(B_BIST_CLK), .men(B_BIST_MEN), .bist_en({A_BIST_EN, B_BIST_EN})
  );

  // BIST MEN QUIET FOR THREE CYCLES
  sram_bist_men_quiet #(.PORT("A_BIST_CLK")) u_bist_quiet_a (
    .clk(A_BIST_CLK), .men(A_BIST_MEN), .bist_en({A_BIST_EN, B_BIST_EN})
  );
  sram_bist_men_quiet #(.PORT("B_BIST_CLK")) u_bist_quiet_b (
    .clk(B_BIST_CLK), .men(B_BIST_MEN), .bist_en({A_BIST_EN, B_BIST_EN})
  );

endmodule

// A port's MEN must be low at the last edge of its clock before a BIST_EN change and at the first edge after it,
// and a functional port's MEN at every edge while BIST_EN is high.
module sram_men_quiet #(
  parameter PORT = "A_CLK",
  parameter FUNCTIONAL = 1              // a functional port, idle for the whole BIST run
) (
  input       clk,
  input       men,
  input [1:0] bist_en
);

  // Gate-level runs start from random flops, and the reset clears BIST_EN in the first microsecond.
  localparam real SETTLE_NS = 1000.0;

  reg  [1:0] bist_en_last;
  reg        men_last;
  real       last_edge;
  real       last_period;
  real       now;

  initial begin
    last_edge = 0.0;
    last_period = 0.0;
  end

  // A port clock that stops (iq_clk with the input stream halted) makes no access, so an edge after a gap of
  // more than twice the port's last period is not taken as the cycle next to the change.
  always @(posedge clk) begin
    now = $realtime;
    if (now > SETTLE_NS && bist_en !== bist_en_last && last_period > 0.0 && now - last_edge <= 2.0 * last_period)
    begin
      if (men_last !== 1'b0)
        $error("BENCH FAIL t=%0.3f ns %m: MEN %b at the last %0s edge before a BIST_EN change", now, men_last,
               PORT);
      if (men !== 1'b0)
        $error("BENCH FAIL t=%0.3f ns %m: MEN %b at the first %0s edge after a BIST_EN change", now, men, PORT);
    end

    // The BIST controller owns the macro from the quiet cycles before its run to those after it.
    if (FUNCTIONAL && now > SETTLE_NS && bist_en_last !== 2'b00 && bist_en !== 2'b00 && men !== 1'b0)
      $error("BENCH FAIL t=%0.3f ns %m: MEN %b at an edge of %0s while BIST_EN is high", now, men, PORT);

    if (last_edge > 0.0)
      last_period = now - last_edge;
    last_edge = now;
    men_last = men;
    bist_en_last = bist_en;
  end

endmodule

// The specification asks more than the datasheet of the BIST ports: MEN low at the last three edges of the BIST
// clock before a BIST_EN change and at the first three after it.
module sram_bist_men_quiet #(
  parameter PORT = "A_BIST_CLK"
) (
  input       clk,
  input       men,
  input [1:0] bist_en
);

  localparam EDGES = 3;
  localparam real SETTLE_NS = 1000.0;

  reg [EDGES-1:0] men_before;            // MEN at the last edges, newest in bit 0
  reg [1:0]       bist_en_last;
  integer         edges_after;
  real            now;

  initial begin
    men_before = {EDGES{1'b0}};
    edges_after = 0;
  end

  always @(posedge clk) begin
    now = $realtime;
    if (now > SETTLE_NS && bist_en !== bist_en_last) begin
      if (men_before !== {EDGES{1'b0}})
        $error("BENCH FAIL t=%0.3f ns %m: BIST MEN %b at the last three %0s edges before a BIST_EN change", now,
               men_before, PORT);
      edges_after = EDGES;
    end
    if (edges_after > 0) begin
      if (men !== 1'b0)
        $error("BENCH FAIL t=%0.3f ns %m: BIST MEN %b at %0s edge %0d after a BIST_EN change", now, men, PORT,
               EDGES + 1 - edges_after);
      edges_after = edges_after - 1;
    end

    men_before = {men_before[EDGES-2:0], men};
    bist_en_last = bist_en;
  end

endmodule
