{
  "top": "qos_slice",
  "files": [
    "build/eco/release_1_1/rtl/qos_slice*.v",
    "build/eco/release_1_1/rtl/qos_token_bucket.v",
    "build/eco/release_1_1/rtl/qos_sram_128x64.v",
    "build/eco/release_1_1/rtl/qos_bist_collar.v",
    "build/eco/release_1_1/rtl/qos_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "qos_tb",
    "files": [
      "build/eco/release_1_1/rtl/qos_top.v",
      "build/eco/release_1_1/rtl/qos_ahb_slave.v",
      "build/eco/release_1_1/rtl/qos_cfg_agent.v",
      "build/eco/release_1_1/rtl/qos_mbist_ctrl.v",
      "build/eco/release_1_1/rtl/qos_reset_tree.v",
      "build/eco/release_1_1/rtl/qos_station.v",
      "build/eco/release_1_1/rtl/qos_sync.v",
      "build/eco/release_1_1/rtl/qos_hub*.v",
      "build/eco/release_1_1/rtl/qos_sram_64x64.v",
      "build/eco/release_1_1/model/qos_ref_pkg.sv",
      "build/eco/release_1_1/tb/qos_tb.sv"
    ],
    "instance": "dut.u_slice0",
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
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "flow/qos_slice/config.mk",
    "sdc": [
      "constraints/qos_slice.sdc"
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
