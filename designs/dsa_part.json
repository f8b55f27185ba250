{
  "top": "dsa_part",
  "files": [
    "rtl/common/dsa_pkg.sv",
    "rtl/common/dsa_sram_256x128.sv",
    "rtl/common/dsa_clock_gate.sv",
    "rtl/part/dsa_part_arbiter.sv",
    "rtl/part/dsa_part_collector.sv",
    "rtl/part/dsa_part_control.sv",
    "rtl/part/dsa_part_map.sv",
    "rtl/part/dsa_part_memory.sv",
    "rtl/part/dsa_part_release.sv",
    "rtl/part/dsa_part_request.sv",
    "rtl/part/dsa_part_replay.sv",
    "rtl/part/dsa_part_reset.sv",
    "rtl/part/dsa_part_result.sv",
    "rtl/part/dsa_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dsa_part_tb",
    "files": [
      "model/dsa_part_model.sv",
      "tb/part/dsa_part_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=realloc",
      "+test=spill_split",
      "+test=release_inflight",
      "+test=release_held",
      "+test=warp_range",
      "+test=reset_traffic",
      "+test=reset_min"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dsa_part_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/part/config.mk",
    "sdc": [
      "constraints/dsa_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_instr_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
