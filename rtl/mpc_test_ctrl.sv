// Clock selection, shift-clock stagger, scan enable and reset synchronizers.
module mpc_test_ctrl (
  input  logic       clk,
  input  logic       iq_clk_pad,
  input  logic       ring_clk_pad,
  input  logic       test_mode,
  input  logic       test_se,
  input  logic       rst_n,
  output logic [3:0] core_clk_group,
  output logic       iq_clk,
  output logic       ring_clk,
  output logic       scan_enable,
  output logic       core_rst_n,
  output logic       iq_rst_n,
  output logic       ring_rst_n
);

  // STAGGER DELAY LINE
  logic [3:0] delayed_clk;

  assign delayed_clk[0] = clk;

  for (genvar group = 1; group < 4; group++) begin : gen_delay
    mpc_clk_delay #(
      .STEPS(1)
    ) u_delay (
      .clk_in(delayed_clk[group - 1]),
      .clk_out(delayed_clk[group])
    );
  end

  // STAGGER SELECT
  // test_se is taken on the falling edge of the latest group, when every mux input is low, so that a
  // change of test_se in the high phase can neither add nor remove a shift edge in any group. The flop
  // is held clear outside test mode, which keeps the stagger off in functional and BIST runs.
  logic stagger_select;

  always_ff @(negedge delayed_clk[3] or negedge test_mode) begin
    if (!test_mode) begin
      stagger_select <= 1'b0;
    end else begin
      stagger_select <= test_se;
    end
  end

  assign scan_enable = stagger_select;

  // GROUP CLOCK MUXES
  // Group 0 passes through a mux of its own so that every group sees the same cell in capture mode.
  for (genvar group = 0; group < 4; group++) begin : gen_group
    mpc_clk_mux u_stagger_mux (
      .clk_0(clk),
      .clk_1(delayed_clk[group]),
      .select(stagger_select),
      .clk_out(core_clk_group[group])
    );
  end

  // TEST CLOCK FOR THE IQ AND RING DOMAINS
  mpc_clk_mux u_iq_clk_mux (
    .clk_0(iq_clk_pad),
    .clk_1(clk),
    .select(test_mode),
    .clk_out(iq_clk)
  );

  mpc_clk_mux u_ring_clk_mux (
    .clk_0(ring_clk_pad),
    .clk_1(clk),
    .select(test_mode),
    .clk_out(ring_clk)
  );

  // RESET SYNCHRONIZERS
  // In test mode every reset is held inactive so that scan controls every flop.
  logic pad_reset_n;
  logic core_released;
  logic iq_released;
  logic ring_released;

  assign pad_reset_n = rst_n | test_mode;

  mpc_sync u_core_reset_sync (
    .clk(core_clk_group[0]),
    .rst_n(pad_reset_n),
    .d(1'b1),
    .q(core_released)
  );

  mpc_sync u_iq_reset_sync (
    .clk(iq_clk),
    .rst_n(pad_reset_n),
    .d(1'b1),
    .q(iq_released)
  );

  mpc_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(pad_reset_n),
    .d(1'b1),
    .q(ring_released)
  );

  assign core_rst_n = core_released | test_mode;
  assign iq_rst_n = iq_released | test_mode;
  assign ring_rst_n = ring_released | test_mode;

endmodule
