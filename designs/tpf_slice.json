{
  "top": "tpf_slice",
  "files": ["rtl/common/*.sv", "rtl/slice/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tpf_tb",
    "files": ["rtl/top/*.sv", "tb/tpf_voxel_pkg.sv", "tb/tpf_ref_pkg.sv", "tb/tpf_tb.sv"],
    "inc": [],
    "instance": "dut.u_slice_nw",
    "plusargs": ["+test=workload", "+test=lanes", "+test=levels", "+test=seam", "+test=churn", "+test=resets +seed=1", "+test=resets +seed=2", "+test=csr", "+test=queues", "+test=faces", "+test=restart", "+test=transfer"]
  },
  "spec": "doc/slice.rst",
  "model": "tb/tpf_ref_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {
    "config": "flow/tpf_slice/config.mk",
    "sdc": ["constraints/tpf_slice_func.sdc"]
  },
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
