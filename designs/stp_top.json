{
  "top": "stp_top",
  "files": [
    "rtl/stp_pkg.sv",
    "rtl/stp_[!p]*.sv",
    "rtl/stp_p[!k]*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.952, "target_ns": 0.952},
    {"port": "clk_reg", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "stp_top_tb",
    "files": [
      "model/stp_model_pkg.sv",
      "model/stp_skin_model_pkg.sv",
      "tb/stp_bench_pkg.sv",
      "tb/stp_axi_slave.sv",
      "tb/stp_pixel_source.sv",
      "tb/stp_pixel_checker.sv",
      "tb/stp_reg_driver.sv",
      "tb/stp_top_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=reset_core", "+test=axi_edges", "+test=axi_reset", "+test=skin_fallback", "+test=sw_boxes", "+test=load_race", "+test=box_merge", "+test=merge_order"]
  },
  "spec": "doc/specification.rst",
  "model": "model/stp_model_pkg.sv",
  "macros": [
    {"name": "fakeram_256x64", "model": "model/fakeram_256x64.v"},
    {"name": "stp_engine"}
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stp_top/config.mk",
    "sdc": ["constraints/stp_top_func.sdc", "constraints/stp_top.sdc"]
  },
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
