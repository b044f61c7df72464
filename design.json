{
  "top": "lochan_fw",
  "files": [
    "rtl/lochan_pkg.sv",
    "rtl/lochan_aging.sv",
    "rtl/lochan_clock_gate.sv",
    "rtl/lochan_config.sv",
    "rtl/lochan_counters.sv",
    "rtl/lochan_fw.sv",
    "rtl/lochan_lookup.sv",
    "rtl/lochan_offer_ctrl.sv",
    "rtl/lochan_offer_way.sv",
    "rtl/lochan_parser.sv",
    "rtl/lochan_ph_ctrl.sv",
    "rtl/lochan_ph_way.sv",
    "rtl/lochan_report.sv",
    "rtl/lochan_reset_sync.sv",
    "rtl/lochan_sd_engine.sv",
    "rtl/lochan_sd_reader.sv",
    "rtl/lochan_sd_walker.sv",
    "rtl/lochan_sd_writer.sv",
    "rtl/lochan_sram_256x128.sv",
    "rtl/lochan_sram_512x128.sv",
    "rtl/lochan_sync2.sv",
    "rtl/lochan_timebase.sv",
    "rtl/lochan_verdict_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_tb",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lochan_fw_tb",
    "files": [
      "tb/lochan_fw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sd_learning",
      "+test=sd_burst",
      "+test=kickout +then=other_key_drop",
      "+test=aging",
      "+test=config",
      "+test=backpressure +then=report_stall",
      "+test=frames",
      "+test=reset_core",
      "+test=reset_tb",
      "+test=time_lost",
      "+test=stash_expiry +then=own_key_drop"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lochan_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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