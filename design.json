{
  "top": "partinico_phy",
  "files": [
    "rtl/phy_pkg.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/clkgen.sv",
    "rtl/converter_io.sv",
    "rtl/decision_stage.sv",
    "rtl/dfe.sv",
    "rtl/echo_canceller.sv",
    "rtl/elastic_buffer.sv",
    "rtl/energy_detect.sv",
    "rtl/far_echo_canceller.sv",
    "rtl/ffe.sv",
    "rtl/hist_correlator.sv",
    "rtl/hist_freeze.sv",
    "rtl/idle_burst.sv",
    "rtl/lms_update.sv",
    "rtl/mii.sv",
    "rtl/next_canceller.sv",
    "rtl/pad_in.sv",
    "rtl/pad_iovdd.sv",
    "rtl/pad_iovss.sv",
    "rtl/pad_out.sv",
    "rtl/pad_vdd.sv",
    "rtl/pad_vss.sv",
    "rtl/pair_dsp.sv",
    "rtl/pam5_filter.sv",
    "rtl/partinico_phy.sv",
    "rtl/pcs_rx.sv",
    "rtl/pcs_tx.sv",
    "rtl/regfile.sv",
    "rtl/reset_sync.sv",
    "rtl/sequencer.sv",
    "rtl/slicer.sv",
    "rtl/snapshot.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/sram_sp_256x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/test_ctrl.sv",
    "rtl/timing_recovery.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sysclk_i",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "spi_sck_i",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n_i",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb_top",
    "files": [
      "tb/tb_pkg.sv",
      "tb/tb_afe.sv",
      "tb/tb_clock.sv",
      "tb/tb_mac.sv",
      "tb/tb_monitor.sv",
      "tb/tb_partner.sv",
      "tb/tb_spi.sv",
      "tb/tb_top.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=train_master",
      "+test=train_slave",
      "+test=idle_wake",
      "+test=drop_lock",
      "+test=spi",
      "+test=fecho_both",
      "+test=snapshot",
      "+test=lock_resets",
      "+test=long_timers",
      "+test=impulse",
      "+test=retrain"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/pair.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "pair_dsp"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/partinico_phy/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_retrain_lock_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
