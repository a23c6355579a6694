{
  "top": "swd",
  "files": [
    "rtl/swd_pkg.sv",
    "rtl/swd_sync.sv",
    "rtl/swd_reset_sync.sv",
    "rtl/swd_clock_gate.sv",
    "rtl/swd_handshake.sv",
    "rtl/swd_revision_bit.sv",
    "rtl/swd_regs.sv",
    "rtl/swd_twiddle_rom.sv",
    "rtl/swd_complex_multiplier.sv",
    "rtl/swd_fft.sv",
    "rtl/swd_peak_divider.sv",
    "rtl/swd_peak.sv",
    "rtl/swd_multiplier.sv",
    "rtl/swd_divider.sv",
    "rtl/swd_sqrt.sv",
    "rtl/swd_fit.sv",
    "rtl/swd_results.sv",
    "rtl/swd_sram.sv",
    "rtl/swd_loader.sv",
    "rtl/swd_network.sv",
    "rtl/swd_bist.sv",
    "rtl/swd_bist_stage.sv",
    "rtl/swd_ctrl.sv",
    "rtl/swd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "swd_tb",
    "files": [
      "tb/swd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=registers +seed=2",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both +seed=3",
      "+test=bist",
      "+test=limits",
      "+test=direction",
      "+test=shortpush",
      "+test=cfgchange"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/swd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/swd_func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
