{
  "top": "ccb",
  "files": [
    "rtl/ccb_pkg.sv",
    "rtl/d2d_phy.sv",
    "rtl/ccb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "preset_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ccb_tb",
    "files": ["tb/ccb_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/ccb_model.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64", "fakeregfile_32x46", "d2d_phy"],
  "platform": "asap7",
  "flow": {"config": "flow/ccb/config.mk", "sdc": ["constraints/ccb_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
