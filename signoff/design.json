{
  "top": "pdcch",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/pdcch_reg_bridge.sv",
    "rtl/pdcch_regs.sv",
    "rtl/pdcch_pilot_est.sv",
    "rtl/pdcch_grid_writer.sv",
    "rtl/pdcch_lane_eq.sv",
    "rtl/pdcch_demap.sv",
    "rtl/pdcch_reest.sv",
    "rtl/pdcch_llr_out.sv",
    "rtl/pdcch_seq.sv",
    "rtl/pdcch.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.9042, "target_ns": 0.9042},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pdcch_tb",
    "files": ["tb/pdcch_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=sizes",
      "+test=gaps",
      "+test=edges",
      "+test=stalls +seed=1",
      "+test=regs",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=core_reset_access",
      "+test=both_resets +seed=2",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pdcch_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/pdcch_func.sdc"]},
  "goal": {"figure": "bench_coreset_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
