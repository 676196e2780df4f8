// Canceller core: sequencer, lattice lanes, reciprocal unit, discriminator, ports, ring and memory BIST.
module mpc_core
  import mpc_pkg::*;
#(
  parameter int LANES = 3
) (
  // CLOCKS AND RESETS
  input  logic [3:0]  core_clk_group,
  input  logic        iq_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,       // pad reset released on core_clk
  input  logic        iq_rst_n,         // pad reset released on iq_clk
  input  logic        ring_rst_n,       // pad reset released on ring_clk

  // TEST
  input  logic        test_mode,
  input  logic        scan_enable,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        test_mbist,
  output logic        test_done,
  output logic        test_fail,

  // IQ INPUT
  input  logic        iq_frame,
  input  logic        iq_valid,
  input  logic [15:0] iq_d,

  // OUTPUT
  output logic        out_clk,
  output logic        out_frame,
  output logic        out_valid,
  output logic [15:0] out_d,

  // RING AND STATUS
  input  logic        ring_sel,
  input  logic        ring_di,
  output logic        ring_do,
  output logic        stat_lock,
  output logic        stat_alarm
);

  localparam int MACROS = 3 * LANES + 2;
  localparam int DISC_GROUP = LANES < 3 ? 3 : 0;   // with two lanes no lane uses group 3

  // SHIFT GROUP BALANCE
  // Every group clock is the core clock in functional, BIST and capture modes. In shift mode each group is
  // one stagger step later than the one before, and each group carries four chains of equal length, so the
  // groups must hold nearly equal numbers of flops. With two lanes, each lane's multipliers and banks move
  // to group 0 (lane 0) or group 3 (lane 1), and the discriminator's error registers to group 0, which puts
  // the groups within 3% of each other. With more lanes the side parts stay on group 0.
  function automatic int lane_side_group(input int lane);
    if (LANES == 2) begin
      return (lane == 0) ? 0 : 3;
    end
    return 0;
  endfunction

  localparam int ERROR_GROUP = LANES < 3 ? 0 : DISC_GROUP;

  logic core_clk;
  logic disc_clk;

  assign core_clk = core_clk_group[0];
  assign disc_clk = core_clk_group[DISC_GROUP];

  // Scan chains are stitched by the flow, which also drives the scan enable of every flop.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = {scan_enable, scan_in};
  assign scan_out = '0;

  // SOFT RESETS
  // Each soft reset crosses into its own domain and is then combined with that domain's pad reset. The
  // synchronizer is cleared by the pad reset, so both inputs of the gate never change in one cycle. The BIST
  // controller's reset_hold rises only while the datapath reset is already asserted, and only prolongs it.
  logic core_soft_reset;
  logic iq_soft_reset;
  logic core_soft_sync;
  logic iq_soft_sync;
  logic bist_reset_hold;
  logic datapath_rst_n;
  logic iq_port_rst_n;

  mpc_sync u_core_soft_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (core_soft_reset),
    .q     (core_soft_sync)
  );

  mpc_sync u_iq_soft_sync (
    .clk   (iq_clk),
    .rst_n (iq_rst_n),
    .d     (iq_soft_reset),
    .q     (iq_soft_sync)
  );

  assign datapath_rst_n = core_rst_n & (test_mode | ~core_soft_sync) & (test_mode | ~bist_reset_hold);
  assign iq_port_rst_n = iq_rst_n & (test_mode | ~iq_soft_sync);

  // MEMORY BIST BUNDLE
  logic              bist_en;
  logic              bist_en_input_buffer;
  logic              bist_a_men;
  logic              bist_a_wen;
  logic              bist_a_ren;
  logic              bist_b_men;
  logic              bist_b_wen;
  logic              bist_b_ren;
  logic [7:0]        bist_addr;
  logic [31:0]       bist_din;
  logic [31:0]       bist_expect;
  logic              bist_compare_a;
  logic              bist_compare_b;
  logic              bist_clear;
  logic [MACROS-1:0] macro_fail;
  logic [13:0]       fail_in;
  logic [13:0]       fail_map;
  logic              mbist_start;
  logic              mbist_busy;
  logic              mbist_done;
  logic              mbist_fail;
  logic              include_input_buffer;
  logic              bist_no_iq;
  logic              no_iq_result;

  assign fail_in = 14'(macro_fail);

  // SEQUENCER
  logic              rd_en;
  logic [7:0]        rd_addr;
  logic [31:0]       rd_data;
  logic              frame_toggle_sync;
  logic              hold_req;
  logic              hold_ack;
  logic [LANES-1:0]  load_valid;
  logic [1:0]        load_slot;
  logic [31:0]       load_x;
  logic [31:0]       load_e;
  logic [LANES-1:0]  fetch_valid;
  logic [1:0]        fetch_slot;
  logic [3:0]        fetch_stage;
  logic              clear_start;
  logic [255:0]      cm_e;
  logic              sweep_start;
  logic              period_parity;
  logic              out_wr_en;
  logic [7:0]        out_wr_addr;
  logic [31:0]       out_wr_data;
  logic              frame_start;
  logic              frame_valid;
  logic              read_parity;
  logic              bist_start_pulse;
  logic              alarm_clear_pulse;
  logic [7:0]        frame_cycles;
  logic [15:0]       relock_count;

  mpc_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                  (core_clk),
    .rst_n                (datapath_rst_n),
    .rd_en                (rd_en),
    .rd_addr              (rd_addr),
    .rd_data              (rd_data),
    .frame_toggle_sync    (frame_toggle_sync),
    .hold_req             (hold_req),
    .hold_ack             (hold_ack),
    .load_valid           (load_valid),
    .load_slot            (load_slot),
    .load_x               (load_x),
    .load_e               (load_e),
    .fetch_valid          (fetch_valid),
    .fetch_slot           (fetch_slot),
    .fetch_stage          (fetch_stage),
    .clear_start          (clear_start),
    .cm_e                 (cm_e),
    .sweep_start          (sweep_start),
    .period_parity        (period_parity),
    .result_write         (out_wr_en),
    .frame_start          (frame_start),
    .frame_valid          (frame_valid),
    .read_parity          (read_parity),
    .bist_start_pulse     (bist_start_pulse),
    .test_mbist           (test_mbist),
    .mbist_busy           (mbist_busy),
    .mbist_start          (mbist_start),
    .include_input_buffer (include_input_buffer),
    .bist_no_iq           (bist_no_iq),
    .alarm_clear_pulse    (alarm_clear_pulse),
    .stat_lock            (stat_lock),
    .stat_alarm           (stat_alarm),
    .frame_cycles         (frame_cycles),
    .relock_count         (relock_count)
  );

  // LANES
  logic [LANES-1:0]  lane_l_valid;
  logic [31:0]       lane_l_operand [LANES];
  logic [LANES-1:0]  lane_s_valid;
  logic [31:0]       lane_s_operand [LANES];
  logic [LANES-1:0]  lane_result_valid;
  logic [2:0]        lane_result_stream [LANES];
  logic [31:0]       lane_result_y [LANES];
  logic [15:0]       recip_l_mant;
  logic [4:0]        recip_l_shift;
  logic [15:0]       recip_s_mant;
  logic [4:0]        recip_s_shift;

  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    mpc_lane #(
      .LANE  (k),
      .LANES (LANES)
    ) u_lane (
      .clk             (core_clk_group[1 + k % 3]),
      .side_clk        (core_clk_group[lane_side_group(k)]),
      .rst_n           (datapath_rst_n),
      .test_mode       (test_mode),
      .load_valid      (load_valid[k]),
      .load_slot       (load_slot),
      .load_x          (load_x),
      .load_e          (load_e),
      .fetch_valid     (fetch_valid[k]),
      .fetch_slot      (fetch_slot),
      .fetch_stage     (fetch_stage),
      .clear_start     (clear_start),
      .recip_l_valid   (lane_l_valid[k]),
      .recip_l_operand (lane_l_operand[k]),
      .recip_s_valid   (lane_s_valid[k]),
      .recip_s_operand (lane_s_operand[k]),
      .recip_l_mant    (recip_l_mant),
      .recip_l_shift   (recip_l_shift),
      .recip_s_mant    (recip_s_mant),
      .recip_s_shift   (recip_s_shift),
      .result_valid    (lane_result_valid[k]),
      .result_stream   (lane_result_stream[k]),
      .result_y        (lane_result_y[k]),
      .bist_clk        (core_clk),
      .bist_en         (bist_en),
      .bist_a_men      (bist_a_men),
      .bist_a_wen      (bist_a_wen),
      .bist_a_ren      (bist_a_ren),
      .bist_b_men      (bist_b_men),
      .bist_b_wen      (bist_b_wen),
      .bist_b_ren      (bist_b_ren),
      .bist_addr       (bist_addr),
      .bist_din        (bist_din),
      .bist_expect     (bist_expect),
      .bist_compare_a  (bist_compare_a),
      .bist_compare_b  (bist_compare_b),
      .bist_clear      (bist_clear),
      .bist_fail       (macro_fail[3*k +: 3])
    );
  end

  // SHARED BUSES
  // Lanes and the discriminator drive zeros when idle and never in the same cycle, so the buses are ORs.
  logic        disc_l_valid;
  logic [31:0] disc_l_operand;
  logic        recip_l_valid;
  logic [31:0] recip_l_operand;
  logic        recip_s_valid;
  logic [31:0] recip_s_operand;
  logic        y_valid;
  logic [2:0]  y_stream;
  logic [31:0] y;

  always_comb begin
    recip_l_valid = disc_l_valid;
    recip_l_operand = disc_l_operand;
    recip_s_valid = 1'b0;
    recip_s_operand = '0;
    y_valid = 1'b0;
    y_stream = '0;
    y = '0;
    for (int k = 0; k < LANES; k++) begin
      recip_l_valid = recip_l_valid | lane_l_valid[k];
      recip_l_operand = recip_l_operand | lane_l_operand[k];
      recip_s_valid = recip_s_valid | lane_s_valid[k];
      recip_s_operand = recip_s_operand | lane_s_operand[k];
      y_valid = y_valid | lane_result_valid[k];
      y_stream = y_stream | lane_result_stream[k];
      y = y | lane_result_y[k];
    end
  end

  // RECIPROCAL UNIT
  /* verilator lint_off PINCONNECTEMPTY */
  mpc_recip u_recip (
    .clk         (core_clk),
    .l_valid     (recip_l_valid),
    .l_operand   (recip_l_operand),
    .s_valid     (recip_s_valid),
    .s_operand   (recip_s_operand),
    .l_mant      (recip_l_mant),
    .l_shift     (recip_l_shift),
    .l_out_valid (),
    .s_mant      (recip_s_mant),
    .s_shift     (recip_s_shift),
    .s_out_valid ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // CM ERROR AND DISCRIMINATOR
  mpc_cm_disc u_cm_disc (
    .clk             (disc_clk),
    .error_clk       (core_clk_group[ERROR_GROUP]),
    .rst_n           (datapath_rst_n),
    .clear_start     (clear_start),
    .sweep_start     (sweep_start),
    .period_parity   (period_parity),
    .y_valid         (y_valid),
    .y_stream        (y_stream),
    .y               (y),
    .cm_e            (cm_e),
    .recip_l_valid   (disc_l_valid),
    .recip_l_operand (disc_l_operand),
    .recip_l_mant    (recip_l_mant),
    .recip_l_shift   (recip_l_shift),
    .out_wr_en       (out_wr_en),
    .out_wr_addr     (out_wr_addr),
    .out_wr_data     (out_wr_data)
  );

  // IQ INPUT PORT
  mpc_iq_port u_iq_port (
    .iq_clk            (iq_clk),
    .core_clk          (core_clk),
    .iq_rst_n          (iq_port_rst_n),
    .core_rst_n        (datapath_rst_n),
    .pad_rst_n         (iq_rst_n),
    .iq_frame          (iq_frame),
    .iq_valid          (iq_valid),
    .iq_d              (iq_d),
    .test_mode         (test_mode),
    .rd_en             (rd_en),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data),
    .frame_toggle_sync (frame_toggle_sync),
    .hold_req          (hold_req),
    .hold_ack          (hold_ack),
    .bist_clk          (core_clk),
    .bist_en           (bist_en_input_buffer),
    .bist_a_men        (bist_a_men),
    .bist_a_wen        (bist_a_wen),
    .bist_a_ren        (bist_a_ren),
    .bist_b_men        (bist_b_men),
    .bist_b_wen        (bist_b_wen),
    .bist_b_ren        (bist_b_ren),
    .bist_addr         (bist_addr),
    .bist_din          (bist_din),
    .bist_expect       (bist_expect),
    .bist_compare_a    (bist_compare_a),
    .bist_compare_b    (bist_compare_b),
    .bist_clear        (bist_clear),
    .bist_fail         (macro_fail[3*LANES])
  );

  // OUTPUT PORT
  mpc_out_port u_out_port (
    .core_clk       (core_clk),
    .core_rst_n     (datapath_rst_n),
    .pad_rst_n      (core_rst_n),
    .test_mode      (test_mode),
    .wr_en          (out_wr_en),
    .wr_addr        (out_wr_addr),
    .wr_data        (out_wr_data),
    .frame_start    (frame_start),
    .frame_valid    (frame_valid),
    .read_parity    (read_parity),
    .out_clk        (out_clk),
    .out_frame      (out_frame),
    .out_valid      (out_valid),
    .out_d          (out_d),
    .bist_clk       (core_clk),
    .bist_en        (bist_en),
    .bist_a_men     (bist_a_men),
    .bist_a_wen     (bist_a_wen),
    .bist_a_ren     (bist_a_ren),
    .bist_b_men     (bist_b_men),
    .bist_b_wen     (bist_b_wen),
    .bist_b_ren     (bist_b_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_expect    (bist_expect),
    .bist_compare_a (bist_compare_a),
    .bist_compare_b (bist_compare_b),
    .bist_clear     (bist_clear),
    .bist_fail      (macro_fail[3*LANES+1])
  );

  // REGISTER RING
  mpc_ring u_ring (
    .ring_clk          (ring_clk),
    .core_clk          (core_clk),
    .pad_rst_n         (ring_rst_n),
    .core_pad_rst_n    (core_rst_n),
    .ring_sel          (ring_sel),
    .ring_di           (ring_di),
    .ring_do           (ring_do),
    .core_soft_reset   (core_soft_reset),
    .iq_soft_reset     (iq_soft_reset),
    .bist_start_pulse  (bist_start_pulse),
    .alarm_clear_pulse (alarm_clear_pulse),
    .stat_lock         (stat_lock),
    .stat_alarm        (stat_alarm),
    .bist_busy         (mbist_busy),
    .bist_done         (mbist_done),
    .bist_fail         (test_fail),
    .bist_no_iq        (no_iq_result),
    .frame_cycles      (frame_cycles),
    .bist_map          (fail_map),
    .relock_count      (relock_count)
  );

  // MEMORY BIST
  mpc_mbist #(
    .LANES (LANES)
  ) u_mbist (
    .core_clk             (core_clk),
    .core_rst_n           (datapath_rst_n),
    .start                (mbist_start),
    .include_input_buffer (include_input_buffer),
    .busy                 (mbist_busy),
    .done                 (mbist_done),
    .fail                 (mbist_fail),
    .bist_en              (bist_en),
    .bist_en_input_buffer (bist_en_input_buffer),
    .bist_a_men           (bist_a_men),
    .bist_a_wen           (bist_a_wen),
    .bist_a_ren           (bist_a_ren),
    .bist_b_men           (bist_b_men),
    .bist_b_wen           (bist_b_wen),
    .bist_b_ren           (bist_b_ren),
    .bist_addr            (bist_addr),
    .bist_din             (bist_din),
    .bist_expect          (bist_expect),
    .bist_compare_a       (bist_compare_a),
    .bist_compare_b       (bist_compare_b),
    .bist_clear           (bist_clear),
    .reset_hold           (bist_reset_hold),
    .fail_in              (fail_in),
    .fail_map             (fail_map)
  );

  // The sequencer knows of a missing IQ hand-over before the run, but it is reported only with the result.
  assign no_iq_result = bist_no_iq & mbist_done;
  assign test_done = mbist_done;
  assign test_fail = mbist_fail | no_iq_result;

endmodule
