{
  "top": "l1d",
  "files": [
    "rtl/l1d_pkg.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "l1d_tb",
    "files": ["tb/l1d_fault_pkg.sv", "tb/l1d_tb.sv"],
    "inc": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=store_buffer",
      "+test=miss",
      "+test=errors",
      "+test=way_disable",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=sleep",
      "+test=protocol"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/l1d_ref.py",
  "macros": ["fakeram7_256x256", "fakeram7_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/l1d_func.sdc"]},
  "goal": {"figure": "bench_hit_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Cache Controller Design With Run-time Power Gating, section 4"]}
}
