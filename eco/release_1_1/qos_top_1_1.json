{
  "top": "qos_top",
  "files": [
    "build/eco/release_1_1/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 3.333,
      "target_ns": 3.333
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "qos_tb",
    "files": [
      "build/eco/release_1_1/model/qos_ref_pkg.sv",
      "build/eco/release_1_1/tb/qos_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=buckets",
      "+test=egress",
      "+test=fairness",
      "+test=arbiter",
      "+test=snoops",
      "+test=reset_clk",
      "+test=reset_hclk",
      "+test=bist",
      "+test=bist_traffic",
      "+test=registers",
      "+test=malformed"
    ]
  },
  "macros": [
    "qos_slice",
    "qos_hub",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "flow": {
    "config": "flow/qos_top/config.mk",
    "sdc": [
      "constraints/qos_top.sdc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/release_1_1/model/qos_ref_pkg.sv",
  "platform": "asap7",
  "goal": {
    "figure": "bench_mem_requests_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
