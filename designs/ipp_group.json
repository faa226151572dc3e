{
  "top": "ipp_group",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941177,
      "target_ns": 0.941177
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ipp_group_tb",
    "files": [
      "tb/ipp_model_pkg.sv",
      "tb/ipp_group_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=unloaded",
      "+test=line_rate",
      "+test=link_gaps",
      "+test=blocked_output",
      "+test=blocked_vls",
      "+test=bank_flows",
      "+test=sl2vl_change",
      "+test=management_load",
      "+test=config_and_drops",
      "+test=reset",
      "+test=lengths_and_cache"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ipp_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_32x46",
    "fakeram7_64x256",
    "ipp_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ipp_group/config.mk",
    "sdc": [
      "constraints/ipp_group.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
