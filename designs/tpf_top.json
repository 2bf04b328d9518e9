{
  "top": "tpf_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "csr_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tpf_tb",
    "files": [
      "tb/tpf_voxel_pkg.sv",
      "tb/tpf_ref_pkg.sv",
      "tb/tpf_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=lanes",
      "+test=levels",
      "+test=seam",
      "+test=churn",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=csr",
      "+test=queues",
      "+test=faces",
      "+test=restart",
      "+test=transfer"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tpf_ref_pkg.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "tpf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tpf_top/config.mk",
    "sdc": [
      "constraints/tpf_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_voxels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
