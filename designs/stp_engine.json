{
  "top": "stp_engine",
  "files": [
    "rtl/stp_pkg.sv",
    "rtl/stp_clock_gate.sv",
    "rtl/stp_sram_256x64.sv",
    "rtl/stp_engine_*.sv",
    "rtl/stp_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.952, "target_ns": 0.952}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "stp_engine_tb",
    "files": [
      "model/stp_model_pkg.sv",
      "tb/stp_bench_pkg.sv",
      "tb/stp_bank_model.sv",
      "tb/stp_engine_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=groups", "+test=throughput", "+test=reset", "+test=random"]
  },
  "spec": "doc/specification.rst",
  "model": "model/stp_model_pkg.sv",
  "macros": [
    {"name": "fakeram_256x64", "model": "model/fakeram_256x64.v"}
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stp_engine/config.mk",
    "sdc": ["constraints/stp_engine_func.sdc", "constraints/stp_engine.sdc"]
  },
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
