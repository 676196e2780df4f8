`timescale 1ns / 1ps

// Group clock state that a bench expects from the test pads it drives
package mpc_clock_check;

  localparam int UNCHECKED = 0;
  localparam int ALIGNED = 1;           // functional and capture: every group on the test clock
  localparam int SHIFT = 2;             // each group one stagger step after the one before

  localparam real STEP_NS = 1.98;       // three delay gates of 0.66 ns

  int mode = UNCHECKED;
  int checked_edges = 0;
  int faults = 0;

endpackage

module sg13g2_mux2_2 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);

  assign X = (~S & A0) | (S & A1);

  // STAGGER MUX CHECK
  // Only the four group muxes of the test controller are checked. The group is read from the instance name
  // (gen_group[g]), which synthesis keeps, and a mux whose name carries no group is not checked.
  integer group;
  real    clock_rise;
  real    lag;
  string  path;
  reg     a0_last;
  reg     x_last;

  function automatic int find(input string text, input string part);
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part)
        return index;
    return -1;
  endfunction

  initial begin
    int at;
    group = -1;
    clock_rise = 0.0;
    path = $sformatf("%m");
    at = find(path, "gen_group[");
    if (at >= 0 && find(path, "u_stagger_mux") > at)
      group = path[at + 10] - "0";
  end

  // A0 and X can rise in one time step in either order, so one process follows both.
  always @(posedge A0 or negedge A0 or posedge X or negedge X) begin
    if (A0 === 1'b1 && a0_last !== 1'b1)
      clock_rise = $realtime;
    a0_last = A0;

    if (X === 1'b1 && x_last !== 1'b1) begin
      lag = $realtime - clock_rise;
      if (group >= 0 && mpc_clock_check::mode == mpc_clock_check::ALIGNED) begin
        mpc_clock_check::checked_edges++;
        if (S !== 1'b0 || lag > 0.1) begin
          mpc_clock_check::faults++;
          $display("BENCH FAIL t=%0.3f ns group %0d: select %b and edge %0.3f ns after the test clock, expected 0 and 0",
                   $realtime, group, S, lag);
        end
      end
      if (group >= 0 && mpc_clock_check::mode == mpc_clock_check::SHIFT) begin
        mpc_clock_check::checked_edges++;
        if (S !== 1'b1 || lag < (group - 0.25) * mpc_clock_check::STEP_NS
            || lag > (group + 0.25) * mpc_clock_check::STEP_NS) begin
          mpc_clock_check::faults++;
          $display("BENCH FAIL t=%0.3f ns group %0d: select %b and edge %0.3f ns after the test clock, expected 1 and %0.2f",
                   $realtime, group, S, lag, group * mpc_clock_check::STEP_NS);
        end
      end
    end
    x_last = X;
  end

endmodule
