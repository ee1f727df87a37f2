{
  "top": "classifier",
  "files": [
    "rtl/cls_pkg.sv",
    "rtl/cls_sync.sv",
    "rtl/cls_reset_sync.sv",
    "rtl/cls_clock_gate.sv",
    "rtl/cls_pbus_stage.sv",
    "rtl/cls_sram_trie.sv",
    "rtl/cls_sram_bucket.sv",
    "rtl/cls_first_one.sv",
    "rtl/cls_lane.sv",
    "rtl/cls_admit.sv",
    "rtl/cls_trie_level.sv",
    "rtl/cls_leaf_decode.sv",
    "rtl/cls_issue_fifo.sv",
    "rtl/cls_row_issuer.sv",
    "rtl/cls_bucket_channel.sv",
    "rtl/cls_row_encoder.sv",
    "rtl/cls_row_combiner.sv",
    "rtl/cls_result_fifo.sv",
    "rtl/cls_op_engine.sv",
    "rtl/cls_apb_slave.sv",
    "rtl/classifier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.69,
      "target_ns": 0.69
    },
    {
      "port": "bus_clk",
      "period_ns": 0.741,
      "target_ns": 0.741
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "classifier_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x256.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/classifier_tb_pkg.sv",
      "tb/classifier_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/lookup"
    ],
    "seconds": 23,
    "plusargs": [
      "+test=tables",
      "+test=lookup",
      "+test=errors",
      "+test=backpressure",
      "+test=saturate",
      "+test=workload",
      "+test=resets +seed=1",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=sweep_apb",
      "+test=sweep_core",
      "+test=random +seed=5",
      "+test=vectors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/classifier_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/classifier_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
