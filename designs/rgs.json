{
  "top": "rgs",
  "files": [
    "rtl/rgs_pkg.sv",
    "rtl/rgs_sync.sv",
    "rtl/rgs_clock_gate.sv",
    "rtl/rgs_sram_256x48.sv",
    "rtl/rgs_sram_64x64.sv",
    "rtl/rgs_sram_256x64.sv",
    "rtl/rgs_regs.sv",
    "rtl/rgs_ingest.sv",
    "rtl/rgs_staging.sv",
    "rtl/rgs_survival.sv",
    "rtl/rgs_coef.sv",
    "rtl/rgs_lane.sv",
    "rtl/rgs_gain.sv",
    "rtl/rgs_merge.sv",
    "rtl/rgs_peak.sv",
    "rtl/rgs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.407, "target_ns": 7.407},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "rgs_tb",
    "files": ["tb/rgs_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=backpressure", "+test=apb", "+test=overlap", "+test=framing", "+test=resets", "+test=sweep", "+test=random +seed=1", "+test=random +seed=2", "+test=resets +seed=2", "+test=settings_edge", "+test=dropped_shots"]
  },
  "spec": "doc/specification.rst",
  "model": "model/rgs_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/rgs_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
