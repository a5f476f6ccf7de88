{
  "top": "pdi_top",
  "files": [
    "rtl/common/pdi_pkg.sv",
    "rtl/common/pdi_reset_sync.sv",
    "rtl/common/pdi_sync.sv",
    "rtl/common/pdi_sram_*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "fab_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fab_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pdi_tb",
    "files": ["tb/pdi_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=xbar,buffers,starve_redirect,starve_return,longest_first",
      "+test=fill",
      "+test=miss",
      "+test=errors",
      "+test=normals",
      "+test=registers",
      "+test=reset_core,reset_commit",
      "+test=reset_fab,reset_fab_edges",
      "+test=reset_sweep",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pdi_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x28", "pdi_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/pdi_top/config.mk", "sdc": ["sdc/pdi_top.sdc"]},
  "goal": {"figure": "prims_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Implementation of the RBF neural chip with the back-propagation algorithm for on-line learning, section 3.4.4 and Table I"]}
}
