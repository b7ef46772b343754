{
  "top": "voq_group",
  "files": ["rtl/common/voq_pkg.sv", "rtl/common/*.sv", "rtl/port/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.6779, "target_ns": 0.6779},
    {"port": "clk_axi", "period_ns": 1.3558, "target_ns": 1.3558}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_axi_n", "active": "low", "sync": false}],
  "bench": {
    "top": "voq_group_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "plusargs": ["+test=workload", "+test=ready_random", "+test=incast", "+test=slot_close", "+test=truncation",
                 "+test=admission", "+test=reset_core", "+test=reset_axi", "+test=registers", "+test=bist",
                 "+test=held_first", "+test=line_rate_queues"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/voq_reference.sv",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeram7_256x32", "uplink_port"],
  "platform": "asap7",
  "flow": {"config": "flow/voq_group/settings.tcl", "sdc": ["constraints/voq_group/func.sdc"]},
  "goal": {"figure": "bench_uplink_line_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": ["The Dual Round Robin Matching Switch with Exhaustive Service"]}
}
