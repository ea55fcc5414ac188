{
  "top": "cfs_slice",
  "files": [
    "rtl/slice/*.v",
    "rtl/common/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_reset",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "cfs_tb",
    "files": [
      "model/cfs_model.sv",
      "rtl/top/*.v",
      "rtl/encoder/*.v",
      "tb/cfs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=throughput +seed=2",
      "+test=lines",
      "+test=overflow",
      "+test=spread",
      "+test=slow_slice",
      "+test=credits",
      "+test=ring",
      "+test=resets",
      "+test=reset_min",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cfs_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cfs_slice/config.mk",
    "sdc": [
      "flow/cfs_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
