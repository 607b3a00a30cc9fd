{
  "top": "ucm_slice",
  "files": ["rtl/ucm_pkg.sv", "rtl/clock_gate.sv", "rtl/reset_sync.sv", "rtl/ucm_slice.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.06667, "target_ns": 1.06667},
    {"port": "lite_clk", "period_ns": 2.13334, "target_ns": 2.13334}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "lite_rst_n", "active": "low", "sync": true}],
  "bench": {"top": "ucm_slice_tb", "files": ["tb/ucm_slice_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/specification.rst",
  "model": "model/ucm_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/ucm_slice.sdc"]},
  "goal": {"figure": "bench_node_steps_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
