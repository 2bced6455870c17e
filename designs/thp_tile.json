{
  "top": "thp_tile",
  "files": [
    "rtl/thp_clock_gate.sv",
    "rtl/thp_cmul.sv",
    "rtl/thp_line_update.sv",
    "rtl/thp_gain_scale.sv",
    "rtl/thp_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "thp_tb",
    "files": [
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
      "rtl/thp_sync.sv",
      "rtl/thp_reset_sync.sv",
      "rtl/thp_sram.sv",
      "rtl/thp_coef_store.sv",
      "rtl/thp_coef_access.sv",
      "rtl/thp_input_stage.sv",
      "rtl/thp_dispatch.sv",
      "rtl/thp_collector.sv",
      "rtl/thp_line_mask.sv",
      "rtl/thp_line_enable.sv",
      "rtl/thp_apb_slave.sv",
      "rtl/thp_top.sv",
      "tb/thp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.tile[0].u_tile",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=gaps +seed=2",
      "+test=coef +seed=3",
      "+test=extreme +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_apb +seed=7",
      "+test=reset_apb +seed=8",
      "+test=reset_random +seed=9",
      "+test=reset_random +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/thp_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/thp_tile/setup.tcl",
    "sdc": [
      "constraints/thp_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": 19389
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
