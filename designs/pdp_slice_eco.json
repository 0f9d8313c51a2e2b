{
  "top": "pdp_slice",
  "files": [
    "build/eco_rtl/rtl/pdp_pkg.sv",
    "build/eco_rtl/rtl/lib/*.sv",
    "build/eco_rtl/rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pdp_slice_tb",
    "files": [
      "tb/pdp_slice_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=basic",
      "+test=ipv4_options",
      "+test=edits",
      "+test=bus_errors",
      "+test=back_to_back_188",
      "+test=short_64",
      "+test=jumbo",
      "+test=bursts",
      "+test=vector_faults",
      "+test=reset",
      "+test=unread_wrap"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pdp_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pdp_slice/config.mk",
    "sdc": [
      "constraints/pdp_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_parse_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
