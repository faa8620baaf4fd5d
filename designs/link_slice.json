{
  "top": "link_slice",
  "files": [
    "rtl/roc_pkg.sv",
    "rtl/link_slice.sv",
    "rtl/link_select.sv",
    "rtl/link_queue.sv",
    "rtl/queue_ram.sv",
    "rtl/framer.sv",
    "rtl/crc16.sv",
    "rtl/encoder_8b10b.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "roc_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/piautos_roc.sv",
      "rtl/region_intake.sv",
      "rtl/admission.sv",
      "rtl/allocator.sv",
      "rtl/committed_words.sv",
      "rtl/ones_count.sv",
      "rtl/ones_sorted.sv",
      "rtl/backbone.sv",
      "rtl/apb_slave.sv",
      "rtl/settings_sync.sv",
      "rtl/command_sync.sv",
      "rtl/status_counters.sv",
      "rtl/counter_group.sv",
      "rtl/reset_sync.sv",
      "rtl/counter_reset.sv",
      "rtl/sync_2ff.sv",
      "model/roc_model_pkg.sv",
      "tb/roc_tb.sv"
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
  "model": "model/roc_model_pkg.sv",
  "macros": [
    {
      "name": "RM_IHPSG13_2P_256x32_c2_bm_bist",
      "model": [
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
      ]
    }
  ],
  "partitions": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/link_slice.func.sdc"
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
