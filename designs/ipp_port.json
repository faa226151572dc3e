{
  "top": "ipp_port",
  "files": [
    "rtl/ipp_port.v",
    "rtl/port_*.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x32.v",
    "rtl/sram_256x64.v",
    "rtl/sram_32x46.v",
    "rtl/clock_gate.v"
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
      "rtl/ipp_group.v",
      "rtl/ipp_spine.v",
      "rtl/spine_*.v",
      "rtl/sram_64x256.v",
      "tb/ipp_model_pkg.sv",
      "tb/ipp_group_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port0",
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
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ipp_port/config.mk",
    "sdc": [
      "constraints/ipp_port.func.sdc"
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
