{
  "top": "bpd",
  "files": [
    "rtl/bpd_clock_gate.sv",
    "rtl/bpd_clock_mux.sv",
    "rtl/bpd_reset_sync.sv",
    "rtl/bpd_sram.sv",
    "rtl/bpd_input.sv",
    "rtl/bpd_multiplier.sv",
    "rtl/bpd_correct.sv",
    "rtl/bpd_fit.sv",
    "rtl/bpd_cordic.sv",
    "rtl/bpd_result.sv",
    "rtl/bpd_calib_acc.sv",
    "rtl/bpd_calib_seq.sv",
    "rtl/bpd_tables.sv",
    "rtl/bpd_regs.sv",
    "rtl/bpd_cfg_bridge.sv",
    "rtl/bpd_axi.sv",
    "rtl/bpd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "clk_cfg", "period_ns": 26.666, "target_ns": 26.666},
    {"port": "clk_scan", "period_ns": null, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "bpd_tb",
    "files": ["tb/bpd_tb_pkg.sv", "tb/bpd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=swap_freeze",
      "+test=commit_cal",
      "+test=errors",
      "+test=axi",
      "+test=calibration",
      "+test=limits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bpd_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/bpd_func.sdc"]},
  "goal": {"figure": "bench_fits_per_1000_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
