{
  "top": "pdp_top",
  "files": [
    "build/eco_rtl/rtl/pdp_pkg.sv",
    "build/eco_rtl/rtl/lib/*.sv",
    "build/eco_rtl/rtl/slice/*.sv",
    "build/eco_rtl/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pdp_top_tb",
    "files": [
      "tb/pdp_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=line_rate",
      "+test=line_rate_region1",
      "+test=registers",
      "+test=counters",
      "+test=edits",
      "+test=edits +latency=1",
      "+test=packing +latency=1",
      "+test=second_vector",
      "+test=hreset",
      "+test=core_reset",
      "+test=reset_backlog"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pdp_model.py",
  "macros": [
    "pdp_slice",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pdp_top/config.mk",
    "sdc": [
      "constraints/pdp_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
