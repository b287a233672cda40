{
  "top": "rwe_top",
  "files": [
    "rtl/common/rwe_pkg.sv",
    "rtl/common/rwe_variant_base.sv",
    "rtl/common/rwe_clock_gate.sv",
    "rtl/mem/rwe_sram_128x64.sv",
    "rtl/mem/rwe_sram_256x128.sv",
    "rtl/mem/rwe_sram_64x28.sv",
    "rtl/slice/rwe_descriptor_check.sv",
    "rtl/slice/rwe_egress.sv",
    "rtl/slice/rwe_ipv4_fill.sv",
    "rtl/slice/rwe_ipv4_fold.sv",
    "rtl/slice/rwe_ipv4_locate.sv",
    "rtl/slice/rwe_ipv4_sum.sv",
    "rtl/slice/rwe_record_word.sv",
    "rtl/slice/rwe_record_words.sv",
    "rtl/slice/rwe_replica.sv",
    "rtl/slice/rwe_shard.sv",
    "rtl/slice/rwe_slice.sv",
    "rtl/slice/rwe_splice_decode.sv",
    "rtl/slice/rwe_splice_stage.sv",
    "rtl/common/rwe_reset_sync.sv",
    "rtl/common/rwe_sync.sv",
    "rtl/top/rwe_apb_core.sv",
    "rtl/top/rwe_apb_slave.sv",
    "rtl/top/rwe_broadcast_stage.sv",
    "rtl/top/rwe_crc32.sv",
    "rtl/top/rwe_gather_stage.sv",
    "rtl/top/rwe_reset_ctrl.sv",
    "rtl/top/rwe_sequencer.sv",
    "rtl/top/rwe_staging.sv",
    "rtl/top/rwe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rwe_top_tb",
    "files": [
      "tb/rwe_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/base"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=base/workload +pclk_ps=10000",
      "+case=base/inserts +pclk_ps=2500",
      "+case=base/random +pclk_ps=2500",
      "+case=base/core_reset +pclk_ps=10000",
      "+case=base/apb_reset +pclk_ps=10000",
      "+case=base/staging +pclk_ps=10000",
      "+case=base/staging_fast +pclk_ps=2500",
      "+case=base/collide +pclk_ps=9930",
      "+case=base/apb_reset_edge +pclk_ps=10000",
      "+case=base/core_reset_status +pclk_ps=10000"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rwe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_64x28",
    "rwe_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rwe_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ]
}
