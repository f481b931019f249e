{
  "top": "texel_cache",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/texel_model.py",
  "macros": ["fakeram_256x128", "fakeram_32x46", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_texels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
