{
  "top": "piautos_roc",
  "files": [
    "build/eco/lock_filter/src/rtl/roc_pkg.sv",
    "build/eco/lock_filter/src/rtl/link_slice.sv",
    "build/eco/lock_filter/src/rtl/link_select.sv",
    "build/eco/lock_filter/src/rtl/link_queue.sv",
    "build/eco/lock_filter/src/rtl/queue_ram.sv",
    "build/eco/lock_filter/src/rtl/framer.sv",
    "build/eco/lock_filter/src/rtl/crc16.sv",
    "build/eco/lock_filter/src/rtl/encoder_8b10b.sv",
    "build/eco/lock_filter/src/rtl/clock_gate.sv",
    "build/eco/lock_filter/src/rtl/piautos_roc.sv",
    "build/eco/lock_filter/src/rtl/region_intake.sv",
    "build/eco/lock_filter/src/rtl/admission.sv",
    "build/eco/lock_filter/src/rtl/allocator.sv",
    "build/eco/lock_filter/src/rtl/committed_words.sv",
    "build/eco/lock_filter/src/rtl/ones_count.sv",
    "build/eco/lock_filter/src/rtl/backbone.sv",
    "build/eco/lock_filter/src/rtl/apb_slave.sv",
    "build/eco/lock_filter/src/rtl/settings_sync.sv",
    "build/eco/lock_filter/src/rtl/command_sync.sv",
    "build/eco/lock_filter/src/rtl/status_counters.sv",
    "build/eco/lock_filter/src/rtl/counter_group.sv",
    "build/eco/lock_filter/src/rtl/reset_sync.sv",
    "build/eco/lock_filter/src/rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "apb_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "roc_tb",
    "files": [
      "build/eco/lock_filter/src/model/roc_model_pkg.sv",
      "build/eco/lock_filter/src/tb/roc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=degraded +seed=2",
      "+test=latency",
      "+test=errors +seed=3",
      "+test=mask_lock +seed=4",
      "+test=backpressure +seed=5",
      "+test=apb",
      "+test=core_reset +seed=6",
      "+test=apb_reset +seed=7",
      "+test=resets_together +seed=8",
      "+test=random +seed=9",
      "+test=fairness +seed=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/lock_filter/src/model/roc_model_pkg.sv",
  "macros": [
    {
      "name": "link_slice",
      "model": [
        "build/eco/lock_filter/src/rtl/roc_pkg.sv",
        "build/eco/lock_filter/src/rtl/link_slice.sv",
        "build/eco/lock_filter/src/rtl/link_select.sv",
        "build/eco/lock_filter/src/rtl/link_queue.sv",
        "build/eco/lock_filter/src/rtl/queue_ram.sv",
        "build/eco/lock_filter/src/rtl/framer.sv",
        "build/eco/lock_filter/src/rtl/crc16.sv",
        "build/eco/lock_filter/src/rtl/encoder_8b10b.sv",
        "build/eco/lock_filter/src/rtl/clock_gate.sv"
      ]
    },
    {
      "name": "RM_IHPSG13_2P_256x32_c2_bm_bist",
      "model": [
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
      ]
    }
  ],
  "partitions": [
    "link_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "build/eco/lock_filter/src/constraints/piautos_roc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
