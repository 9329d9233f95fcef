{
  "top": "drayton_amdem",
  "files": [
    "rtl/amdem_sync2.sv",
    "rtl/amdem_reset_sync.sv",
    "rtl/amdem_clock_gate.sv",
    "rtl/amdem_metal_revision.sv",
    "rtl/amdem_sram_2048x64.sv",
    "rtl/amdem_sram_512x32.sv",
    "rtl/amdem_sram_64x64.sv",
    "rtl/amdem_sram_256x32.sv",
    "rtl/amdem_sram_2p_256x32.sv",
    "rtl/amdem_acquisition.sv",
    "rtl/amdem_apb_slave.sv",
    "rtl/amdem_blanker.sv",
    "rtl/amdem_canceller.sv",
    "rtl/amdem_cmul.sv",
    "rtl/amdem_demapper.sv",
    "rtl/amdem_engine.sv",
    "rtl/amdem_equalizer.sv",
    "rtl/amdem_ingest.sv",
    "rtl/amdem_llr_out.sv",
    "rtl/amdem_loader.sv",
    "rtl/amdem_pass.sv",
    "rtl/amdem_regfile.sv",
    "rtl/amdem_ring_store.sv",
    "rtl/amdem_scheduler.sv",
    "rtl/amdem_transform.sv",
    "rtl/amdem_twiddle.sv",
    "rtl/drayton_amdem.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.764,
      "target_ns": 11.764
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "drayton_amdem_tb",
    "files": [
      "tb/drayton_amdem_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets_alone",
      "+test=resets_together +seed=3",
      "+test=reset_handshake",
      "+test=backpressure +seed=5",
      "+test=burst",
      "+test=tags",
      "+test=early_start",
      "+test=cases",
      "+test=deadline",
      "+test=revisit",
      "+test=recovery"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/amdem_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}