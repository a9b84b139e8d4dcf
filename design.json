{
  "top": "maglic_prf",
  "files": [
    "rtl/prf_pkg.sv",
    "rtl/prf_clock_gate.sv",
    "rtl/prf_sync.sv",
    "rtl/prf_reset_sync.sv",
    "rtl/prf_sram_256x32.sv",
    "rtl/prf_bank.sv",
    "rtl/prf_select.sv",
    "rtl/prf_lane.sv",
    "rtl/prf_ingress.sv",
    "rtl/prf_array_ctrl.sv",
    "rtl/prf_zoom.sv",
    "rtl/prf_fit_mac.sv",
    "rtl/prf_fit_div.sv",
    "rtl/prf_fit_convert.sv",
    "rtl/prf_fit_to_int.sv",
    "rtl/prf_fit.sv",
    "rtl/prf_format.sv",
    "rtl/prf_regs.sv",
    "rtl/maglic_prf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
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
    "top": "maglic_prf_tb",
    "files": [
      "tb/maglic_prf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=cases",
      "+test=backpressure +seed=3",
      "+test=banks_full +reg_period_ns=19.87",
      "+test=registers +seed=5 +reg_period_ns=20.17",
      "+test=core_reset +seed=7",
      "+test=reg_reset +reg_period_ns=20.11 +reg_phase_ns=11.313",
      "+test=limits",
      "+test=malformed +seed=11",
      "+test=workload",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/maglic_prf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_peaks_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
