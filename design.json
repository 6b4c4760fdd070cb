{
  "top": "kladno_chip",
  "files": [
    "rtl/carrier_nco.v",
    "rtl/cell_builder.v",
    "rtl/clock_gate.v",
    "rtl/clock_update.v",
    "rtl/code_nco.v",
    "rtl/code_reducer.v",
    "rtl/energy_unit.v",
    "rtl/gold_code.v",
    "rtl/jump_ahead.v",
    "rtl/kladno_chip.v",
    "rtl/kladno_core.v",
    "rtl/lane.v",
    "rtl/lane_bank.v",
    "rtl/mbist.v",
    "rtl/mbist_collar.v",
    "rtl/mix_tree.v",
    "rtl/prefix_adder.v",
    "rtl/quadratic_form.v",
    "rtl/reg_file.v",
    "rtl/reset_sync.v",
    "rtl/sample_buffer.v",
    "rtl/sample_capture.v",
    "rtl/scheduler.v",
    "rtl/serial_multiplier.v",
    "rtl/spi_slave.v",
    "rtl/sram_512x32.v",
    "rtl/sram_512x64.v",
    "rtl/sram_64x64.v",
    "rtl/sync_2ff.v",
    "rtl/table_arbiter.v",
    "rtl/walk_engine.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.6806,
      "target_ns": 8.6806
    },
    {
      "port": "clk_sample",
      "period_ns": 52.0833,
      "target_ns": 52.0833
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kladno_tb",
    "files": [
      "model/kladno_model.sv",
      "tb/kladno_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=spi",
      "+test=resets",
      "+test=bist",
      "+test=ellipse",
      "+test=update +dwell=1",
      "+test=update +dwell=2",
      "+test=ratio +ratio=6.006",
      "+test=ratio +ratio=5.994",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kladno_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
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