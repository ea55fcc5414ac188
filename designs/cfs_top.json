{
  "top": "cfs_top",
  "files": [
    "rtl/common/*.v",
    "rtl/slice/*.v",
    "rtl/encoder/*.v",
    "rtl/top/*.v"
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
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cfs_tb",
    "files": [
      "model/cfs_model.sv",
      "tb/cfs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
    "fakeram7_64x256",
    "cfs_encoder",
    "cfs_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cfs_top/config.mk",
    "sdc": [
      "flow/cfs_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_steered40_points_per_1024",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
