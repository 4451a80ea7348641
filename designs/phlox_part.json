{
  "top": "phlox_part",
  "files": [
    "rtl/phlox_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp.sv",
    "rtl/skid_stage.sv",
    "rtl/ring_node.sv",
    "rtl/bin_ingest.sv",
    "rtl/dwell_store.sv",
    "rtl/lag_correlator.sv",
    "rtl/record_out.sv",
    "rtl/part_regs.sv",
    "rtl/phlox_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "phlox_tb",
    "files": [
      "rtl/bin_pipe.sv",
      "rtl/result_arbiter.sv",
      "rtl/ratio_estimator.sv",
      "rtl/timing_loops.sv",
      "rtl/correction_out.sv",
      "rtl/top_regs.sv",
      "rtl/phlox_top.sv",
      "tb/bin_source.sv",
      "tb/corr_checker.sv",
      "tb/ring_master.sv",
      "tb/phlox_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=shifts",
      "+test=backpressure +seed=2",
      "+test=malformed",
      "+test=ring +seed=3",
      "+test=saturation",
      "+test=resets +reset=core +seed=4",
      "+test=resets +reset=ring +seed=5",
      "+test=resets +reset=both +seed=6",
      "+test=resets +reset=sweep +seed=7",
      "+test=resets +reset=estimate +seed=8"
    ],
    "instance": "dut.u_part0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/phlox_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/phlox_part/config.mk",
    "sdc": [
      "flow/sdc/phlox_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dwell_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Conception et Impl\u00e9mentation d'un Corr\u00e9lateur Num\u00e9rique sur FPGA"
    ]
  }
}
