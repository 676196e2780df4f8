// Parnaiba-MPC chip top: pad ring, test control and canceller core.
module mpc_chip #(
  parameter int LANES = 2
) (
  // WEST
  input  logic        iq_clk,
  input  logic        iq_frame,
  input  logic        iq_valid,
  input  logic [15:0] iq_d,

  // EAST
  output logic        out_clk,
  output logic        out_frame,
  output logic        out_valid,
  output logic [15:0] out_d,

  // NORTH
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_sel,
  input  logic        ring_di,
  output logic        ring_do,
  output logic        stat_lock,
  output logic        stat_alarm,

  // SOUTH
  input  logic        test_mode,
  input  logic        test_se,
  input  logic        test_mbist,
  output logic        test_done,
  output logic        test_fail
);

  // PAD-SIDE NETS OF THE CORE
  logic        iq_clk_in;
  logic        iq_frame_in;
  logic        iq_valid_in;
  logic [15:0] iq_d_in;
  logic        out_clk_core;
  logic        out_frame_core;
  logic        out_valid_core;
  logic [15:0] out_d_core;
  logic [15:0] out_d_pad;
  logic        clk_in;
  logic        rst_n_in;
  logic        ring_clk_in;
  logic        ring_sel_in;
  logic        ring_di_in;
  logic        ring_do_core;
  logic        stat_lock_core;
  logic        stat_alarm_core;
  logic        test_mode_in;
  logic        test_se_in;
  logic        test_mbist_in;
  logic        test_done_core;
  logic        test_fail_core;

  // WEST PADS
  sg13g2_IOPadIn u_pad_iq_clk (
    .pad(iq_clk),
    .p2c(iq_clk_in)
  );
  sg13g2_IOPadIn u_pad_iq_frame (
    .pad(iq_frame),
    .p2c(iq_frame_in)
  );
  sg13g2_IOPadIn u_pad_iq_valid (
    .pad(iq_valid),
    .p2c(iq_valid_in)
  );
  sg13g2_IOPadIn u_pad_iq_d_0 (
    .pad(iq_d[0]),
    .p2c(iq_d_in[0])
  );
  sg13g2_IOPadIn u_pad_iq_d_1 (
    .pad(iq_d[1]),
    .p2c(iq_d_in[1])
  );
  sg13g2_IOPadIn u_pad_iq_d_2 (
    .pad(iq_d[2]),
    .p2c(iq_d_in[2])
  );
  sg13g2_IOPadIn u_pad_iq_d_3 (
    .pad(iq_d[3]),
    .p2c(iq_d_in[3])
  );
  sg13g2_IOPadIn u_pad_iq_d_4 (
    .pad(iq_d[4]),
    .p2c(iq_d_in[4])
  );
  sg13g2_IOPadIn u_pad_iq_d_5 (
    .pad(iq_d[5]),
    .p2c(iq_d_in[5])
  );
  sg13g2_IOPadIn u_pad_iq_d_6 (
    .pad(iq_d[6]),
    .p2c(iq_d_in[6])
  );
  sg13g2_IOPadIn u_pad_iq_d_7 (
    .pad(iq_d[7]),
    .p2c(iq_d_in[7])
  );
  sg13g2_IOPadIn u_pad_iq_d_8 (
    .pad(iq_d[8]),
    .p2c(iq_d_in[8])
  );
  sg13g2_IOPadIn u_pad_iq_d_9 (
    .pad(iq_d[9]),
    .p2c(iq_d_in[9])
  );
  sg13g2_IOPadIn u_pad_iq_d_10 (
    .pad(iq_d[10]),
    .p2c(iq_d_in[10])
  );
  sg13g2_IOPadIn u_pad_iq_d_11 (
    .pad(iq_d[11]),
    .p2c(iq_d_in[11])
  );
  sg13g2_IOPadIn u_pad_iq_d_12 (
    .pad(iq_d[12]),
    .p2c(iq_d_in[12])
  );
  sg13g2_IOPadIn u_pad_iq_d_13 (
    .pad(iq_d[13]),
    .p2c(iq_d_in[13])
  );
  sg13g2_IOPadIn u_pad_iq_d_14 (
    .pad(iq_d[14]),
    .p2c(iq_d_in[14])
  );
  sg13g2_IOPadIn u_pad_iq_d_15 (
    .pad(iq_d[15]),
    .p2c(iq_d_in[15])
  );
  (* keep *)
  sg13g2_IOPadVdd u_pad_west_vdd ();
  (* keep *)
  sg13g2_IOPadVss u_pad_west_vss ();

  // EAST PADS
  sg13g2_IOPadOut16mA u_pad_out_clk (
    .pad(out_clk),
    .c2p(out_clk_core)
  );
  sg13g2_IOPadOut16mA u_pad_out_frame (
    .pad(out_frame),
    .c2p(out_frame_core)
  );
  sg13g2_IOPadOut16mA u_pad_out_valid (
    .pad(out_valid),
    .c2p(out_valid_core)
  );
  sg13g2_IOPadOut16mA u_pad_out_d_0 (
    .pad(out_d[0]),
    .c2p(out_d_pad[0])
  );
  sg13g2_IOPadOut16mA u_pad_out_d_1 (
    .pad(out_d[1]),
    .c2p(out_d_pad[1])
  );
  sg13g2_IOPadOut16mA u_pad_out_d_2 (
    .pad(out_d[2]),
    .c2p(out_d_pad[2])
  );
  sg13g2_IOPadOut16mA u_pad_out_d_3 (
    .pad(out_d[3]),
    .c2p(out_d_pad[3])
  );
  sg13g2_IOPadOut16mA u_pad_out_d_4 (
    .pad(out_d[4]),
    .c2p(out_d_pad[4])
  );
  sg13g2_IOPadOut16mA u_pad_out_d_5 (
    .pad(out_d[5]),
    .c2p(out_d_pad[5])
  );
  sg13g2_IOPadOut16mA u_pad_out_d_6 (
    .pad(out_d[6]),
    .c2p(out_d_pad[6])
  );
  sg13g2_IOPadOut16mA u_pad_out_d_7 (
    .pad(out_d[7]),
    .c2p(out_d_pad[7])
  );
  sg13g2_IOPadOut16mA u_pad_out_d_8 (
    .pad(out_d[8]),
    .c2p(out_d_pad[8])
  );
  sg13g2_IOPadOut16mA u_pad_out_d_9 (
    .pad(out_d[9]),
    .c2p(out_d_pad[9])
  );
  sg13g2_IOPadOut16mA u_pad_out_d_10 (
    .pad(out_d[10]),
    .c2p(out_d_pad[10])
  );
  sg13g2_IOPadOut16mA u_pad_out_d_11 (
    .pad(out_d[11]),
    .c2p(out_d_pad[11])
  );
  sg13g2_IOPadOut16mA u_pad_out_d_12 (
    .pad(out_d[12]),
    .c2p(out_d_pad[12])
  );
  sg13g2_IOPadOut16mA u_pad_out_d_13 (
    .pad(out_d[13]),
    .c2p(out_d_pad[13])
  );
  sg13g2_IOPadOut16mA u_pad_out_d_14 (
    .pad(out_d[14]),
    .c2p(out_d_pad[14])
  );
  sg13g2_IOPadOut16mA u_pad_out_d_15 (
    .pad(out_d[15]),
    .c2p(out_d_pad[15])
  );
  (* keep *)
  sg13g2_IOPadVdd u_pad_east_vdd ();
  (* keep *)
  sg13g2_IOPadVss u_pad_east_vss ();

  // NORTH PADS
  sg13g2_IOPadIn u_pad_clk (
    .pad(clk),
    .p2c(clk_in)
  );
  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_in)
  );
  sg13g2_IOPadIn u_pad_ring_clk (
    .pad(ring_clk),
    .p2c(ring_clk_in)
  );
  sg13g2_IOPadIn u_pad_ring_sel (
    .pad(ring_sel),
    .p2c(ring_sel_in)
  );
  sg13g2_IOPadIn u_pad_ring_di (
    .pad(ring_di),
    .p2c(ring_di_in)
  );
  sg13g2_IOPadOut16mA u_pad_ring_do (
    .pad(ring_do),
    .c2p(ring_do_core)
  );
  sg13g2_IOPadOut16mA u_pad_stat_lock (
    .pad(stat_lock),
    .c2p(stat_lock_core)
  );
  sg13g2_IOPadOut16mA u_pad_stat_alarm (
    .pad(stat_alarm),
    .c2p(stat_alarm_core)
  );
  (* keep *)
  sg13g2_IOPadVdd u_pad_north_vdd_0 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_north_vss_0 ();
  (* keep *)
  sg13g2_IOPadVdd u_pad_north_vdd_1 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_north_vss_1 ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_north_iovdd ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_north_iovss ();

  // SOUTH PADS
  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_in)
  );
  sg13g2_IOPadIn u_pad_test_se (
    .pad(test_se),
    .p2c(test_se_in)
  );
  sg13g2_IOPadIn u_pad_test_mbist (
    .pad(test_mbist),
    .p2c(test_mbist_in)
  );
  sg13g2_IOPadOut16mA u_pad_test_done (
    .pad(test_done),
    .c2p(test_done_core)
  );
  sg13g2_IOPadOut16mA u_pad_test_fail (
    .pad(test_fail),
    .c2p(test_fail_core)
  );
  (* keep *)
  sg13g2_IOPadVdd u_pad_south_vdd ();
  (* keep *)
  sg13g2_IOPadVss u_pad_south_vss ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_south_iovdd ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_south_iovss ();

  // TEST CONTROL
  logic [3:0]  core_clk_group;
  logic        iq_clk_core;
  logic        ring_clk_core;
  logic        scan_enable;
  logic        core_rst_n;
  logic        iq_rst_n;
  logic        ring_rst_n;
  logic [15:0] scan_out;

  mpc_test_ctrl u_test_ctrl (
    .clk(clk_in),
    .iq_clk_pad(iq_clk_in),
    .ring_clk_pad(ring_clk_in),
    .test_mode(test_mode_in),
    .test_se(test_se_in),
    .rst_n(rst_n_in),
    .core_clk_group(core_clk_group),
    .iq_clk(iq_clk_core),
    .ring_clk(ring_clk_core),
    .scan_enable(scan_enable),
    .core_rst_n(core_rst_n),
    .iq_rst_n(iq_rst_n),
    .ring_rst_n(ring_rst_n)
  );

  // Chain c shifts in on iq_d[c] and out on out_d[c]
  for (genvar chain = 0; chain < 16; chain++) begin : gen_scan_out
    mpc_scan_mux u_scan_mux (
      .func_out(out_d_core[chain]),
      .scan_out(scan_out[chain]),
      .test_mode(test_mode_in),
      .pad_out(out_d_pad[chain])
    );
  end

  // CORE
  mpc_core #(
    .LANES(LANES)
  ) u_core (
    .core_clk_group(core_clk_group),
    .iq_clk(iq_clk_core),
    .ring_clk(ring_clk_core),
    .core_rst_n(core_rst_n),
    .iq_rst_n(iq_rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode_in),
    .scan_enable(scan_enable),
    .scan_in(iq_d_in),
    .scan_out(scan_out),
    .test_mbist(test_mbist_in),
    .test_done(test_done_core),
    .test_fail(test_fail_core),
    .iq_frame(iq_frame_in),
    .iq_valid(iq_valid_in),
    .iq_d(iq_d_in),
    .out_clk(out_clk_core),
    .out_frame(out_frame_core),
    .out_valid(out_valid_core),
    .out_d(out_d_core),
    .ring_sel(ring_sel_in),
    .ring_di(ring_di_in),
    .ring_do(ring_do_core),
    .stat_lock(stat_lock_core),
    .stat_alarm(stat_alarm_core)
  );

endmodule
