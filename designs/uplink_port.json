{
  "top": "uplink_port",
  "files": ["rtl/common/voq_pkg.sv", "rtl/common/*.sv", "rtl/port/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.6779, "target_ns": 0.6779}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "voq_group_tb",
    "files": ["rtl/top/*.sv", "tb/*.sv"],
    "inc": [],
    "instance": "dut.u_port0",
    "plusargs": ["+test=workload", "+test=ready_random", "+test=incast", "+test=slot_close", "+test=truncation",
                 "+test=admission", "+test=reset_core", "+test=reset_axi", "+test=registers", "+test=bist",
                 "+test=held_first", "+test=line_rate_queues"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/voq_reference.sv",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/uplink_port/settings.tcl", "sdc": ["constraints/uplink_port/func.sdc"]},
  "goal": {"figure": "bench_uplink_line_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
