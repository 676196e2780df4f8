{
  "top": "mpc_chip",
  "files": [
    "rtl/mpc_pkg.sv",
    "rtl/mpc_sync.sv",
    "rtl/mpc_clk_mux.sv",
    "rtl/mpc_clk_delay.sv",
    "rtl/mpc_scan_mux.sv",
    "rtl/mpc_sram_2p.sv",
    "rtl/mpc_pipe_mul.sv",
    "rtl/mpc_cmac.sv",
    "rtl/mpc_energy_shift.sv",
    "rtl/mpc_recip_channel.sv",
    "rtl/mpc_recip.sv",
    "rtl/mpc_lane.sv",
    "rtl/mpc_cm_disc.sv",
    "rtl/mpc_sequencer.sv",
    "rtl/mpc_iq_port.sv",
    "rtl/mpc_out_port.sv",
    "rtl/mpc_ring.sv",
    "rtl/mpc_mbist.sv",
    "rtl/mpc_test_ctrl.sv",
    "rtl/mpc_core.sv",
    "rtl/mpc_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2338,
      "target_ns": 7.2338
    },
    {
      "port": "iq_clk",
      "period_ns": 108.507,
      "target_ns": 108.507
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mpc_tb",
    "files": [
      "tb/mpc_tb_model.sv",
      "tb/mpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=phase",
      "+test=edges +iq_delay_ns=2",
      "+test=edges +iq_delay_ns=24",
      "+test=resets",
      "+test=bist",
      "+test=iqstop",
      "+test=slip",
      "+test=ring",
      "+test=tones",
      "+test=iqgap",
      "+test=bistreset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mpc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
