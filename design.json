{
  "top": "dsa_top",
  "files": [
    "rtl/common/dsa_pkg.sv",
    "rtl/common/dsa_sram_256x128.sv",
    "rtl/common/dsa_sram_64x256.sv",
    "rtl/common/dsa_sram_64x28.sv",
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
    "rtl/part/dsa_part.sv",
    "rtl/top/dsa_alloc.sv",
    "rtl/top/dsa_csr.sv",
    "rtl/top/dsa_east.sv",
    "rtl/top/dsa_link_rx.sv",
    "rtl/top/dsa_link_tx.sv",
    "rtl/top/dsa_lsx.sv",
    "rtl/top/dsa_lsx_replay.sv",
    "rtl/top/dsa_mem_arb.sv",
    "rtl/top/dsa_reset_pipe.sv",
    "rtl/top/dsa_spill.sv",
    "rtl/top/dsa_west.sv",
    "rtl/top/dsa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dsa_top_tb",
    "files": [
      "model/dsa_top_model.sv",
      "tb/top/dsa_top_tb_pkg.sv",
      "tb/top/dsa_top_tb_l1.sv",
      "tb/top/dsa_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=exact_load",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_min",
      "+test=reset_cross",
      "+test=counters",
      "+test=pool",
      "+test=fills"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dsa_top_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_64x28",
    "dsa_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/dsa_top_func.sdc"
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
