{
  "top": "texel_cache",
  "files": [
    "build/fix/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "texel_cache_tb",
    "files": [
      "build/fix/src/tb/texel_tb_pkg.sv",
      "build/fix/src/tb/l2_model.sv",
      "build/fix/src/tb/scoreboard.sv",
      "build/fix/src/tb/port_checker.sv",
      "build/fix/src/tb/texel_cache_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/requests.hex",
      "tests/cases/beats.hex"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=cases",
      "+test=misses +seed=1",
      "+test=backpressure +seed=2",
      "+test=core_reset",
      "+test=register_reset",
      "+test=registers",
      "+test=conflicts",
      "+test=pinning",
      "+test=rates",
      "+test=miss_count"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/texel_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_texels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
