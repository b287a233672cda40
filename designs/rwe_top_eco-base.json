{
  "top": "rwe_top",
  "files": [
    "build/eco/tree/rtl/common/rwe_pkg.sv",
    "build/eco/tree/rtl/common/rwe_variant_base.sv",
    "build/eco/tree/rtl/common/rwe_clock_gate.sv",
    "build/eco/tree/rtl/mem/rwe_sram_128x64.sv",
    "build/eco/tree/rtl/mem/rwe_sram_256x128.sv",
    "build/eco/tree/rtl/mem/rwe_sram_64x28.sv",
    "build/eco/tree/rtl/slice/rwe_descriptor_check.sv",
    "build/eco/tree/rtl/slice/rwe_egress.sv",
    "build/eco/tree/rtl/slice/rwe_ipv4_fill.sv",
    "build/eco/tree/rtl/slice/rwe_ipv4_fold.sv",
    "build/eco/tree/rtl/slice/rwe_ipv4_locate.sv",
    "build/eco/tree/rtl/slice/rwe_ipv4_sum.sv",
    "build/eco/tree/rtl/slice/rwe_record_word.sv",
    "build/eco/tree/rtl/slice/rwe_record_words.sv",
    "build/eco/tree/rtl/slice/rwe_replica.sv",
    "build/eco/tree/rtl/slice/rwe_shard.sv",
    "build/eco/tree/rtl/slice/rwe_slice.sv",
    "build/eco/tree/rtl/slice/rwe_splice_decode.sv",
    "build/eco/tree/rtl/slice/rwe_splice_stage.sv",
    "build/eco/tree/rtl/common/rwe_reset_sync.sv",
    "build/eco/tree/rtl/common/rwe_sync.sv",
    "build/eco/tree/rtl/top/rwe_apb_core.sv",
    "build/eco/tree/rtl/top/rwe_apb_slave.sv",
    "build/eco/tree/rtl/top/rwe_broadcast_stage.sv",
    "build/eco/tree/rtl/top/rwe_crc32.sv",
    "build/eco/tree/rtl/top/rwe_gather_stage.sv",
    "build/eco/tree/rtl/top/rwe_reset_ctrl.sv",
    "build/eco/tree/rtl/top/rwe_sequencer.sv",
    "build/eco/tree/rtl/top/rwe_staging.sv",
    "build/eco/tree/rtl/top/rwe_top.sv"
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
      "build/eco/tree/tb/rwe_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tree/tests/cases/base"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=../../build/eco/tree/tests/cases/base/workload +pclk_ps=10000",
      "+case=../../build/eco/tree/tests/cases/base/inserts +pclk_ps=2500",
      "+case=../../build/eco/tree/tests/cases/base/random +pclk_ps=2500",
      "+case=../../build/eco/tree/tests/cases/base/core_reset +pclk_ps=10000",
      "+case=../../build/eco/tree/tests/cases/base/apb_reset +pclk_ps=10000",
      "+case=../../build/eco/tree/tests/cases/base/staging +pclk_ps=10000",
      "+case=../../build/eco/tree/tests/cases/base/staging_fast +pclk_ps=2500",
      "+case=../../build/eco/tree/tests/cases/base/collide +pclk_ps=9930",
      "+case=../../build/eco/tree/tests/cases/base/apb_reset_edge +pclk_ps=10000",
      "+case=../../build/eco/tree/tests/cases/base/core_reset_status +pclk_ps=10000"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/tree/model/rwe_model.py",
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
