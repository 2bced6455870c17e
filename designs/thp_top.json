{
  "top": "thp_top",
  "files": [
    "rtl/thp_clock_gate.sv",
    "rtl/thp_sync.sv",
    "rtl/thp_reset_sync.sv",
    "rtl/thp_cmul.sv",
    "rtl/thp_line_update.sv",
    "rtl/thp_gain_scale.sv",
    "rtl/thp_tile.sv",
    "rtl/thp_sram.sv",
    "rtl/thp_coef_store.sv",
    "rtl/thp_coef_access.sv",
    "rtl/thp_input_stage.sv",
    "rtl/thp_dispatch.sv",
    "rtl/thp_collector.sv",
    "rtl/thp_line_mask.sv",
    "rtl/thp_line_enable.sv",
    "rtl/thp_apb_slave.sv",
    "rtl/thp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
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
    "top": "thp_tb",
    "files": [
      "tb/thp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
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
      "+test=reset_random +seed=10",
      "+test=line_enable +seed=11",
      "+test=line_reset +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/thp_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "thp_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/thp_top/setup.tcl",
    "sdc": [
      "constraints/thp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": 2048
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
