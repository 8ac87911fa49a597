{
  "top": "pair_dsp",
  "files": [
    "rtl/phy_pkg.sv",
    "rtl/clk_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_sp_256x32.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/lms_update.sv",
    "rtl/pam5_filter.sv",
    "rtl/ffe.sv",
    "rtl/echo_canceller.sv",
    "rtl/far_echo_canceller.sv",
    "rtl/next_canceller.sv",
    "rtl/dfe.sv",
    "rtl/slicer.sv",
    "rtl/hist_correlator.sv",
    "rtl/snapshot.sv",
    "rtl/pair_dsp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb_top",
    "files": [
      "rtl/clk_mux.sv",
      "rtl/clkgen.sv",
      "rtl/converter_io.sv",
      "rtl/decision_stage.sv",
      "rtl/elastic_buffer.sv",
      "rtl/energy_detect.sv",
      "rtl/idle_burst.sv",
      "rtl/mii.sv",
      "rtl/pad_in.sv",
      "rtl/pad_iovdd.sv",
      "rtl/pad_iovss.sv",
      "rtl/pad_out.sv",
      "rtl/pad_vdd.sv",
      "rtl/pad_vss.sv",
      "rtl/partinico_phy.sv",
      "rtl/pcs_rx.sv",
      "rtl/pcs_tx.sv",
      "rtl/regfile.sv",
      "rtl/sequencer.sv",
      "rtl/spi_slave.sv",
      "rtl/sync_2ff.sv",
      "rtl/test_ctrl.sv",
      "rtl/timing_recovery.sv",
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
    "instance": "dut.u_pair_a",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=train_master",
      "+test=train_slave",
      "+test=idle_wake",
      "+test=drop_lock",
      "+test=resets",
      "+test=spi",
      "+test=fecho +fecho_delay=16",
      "+test=fecho +fecho_delay=255",
      "+test=snapshot",
      "+test=taps",
      "+test=adaptation"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/pair.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pair_dsp/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
