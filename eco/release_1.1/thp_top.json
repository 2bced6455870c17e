{
  "top": "thp_top",
  "files": [
    "build/thp_top_eco/src/rtl/thp_clock_gate.sv",
    "build/thp_top_eco/src/rtl/thp_sync.sv",
    "build/thp_top_eco/src/rtl/thp_reset_sync.sv",
    "build/thp_top_eco/src/rtl/thp_cmul.sv",
    "build/thp_top_eco/src/rtl/thp_line_update.sv",
    "build/thp_top_eco/src/rtl/thp_gain_scale.sv",
    "build/thp_top_eco/src/rtl/thp_tile.sv",
    "build/thp_top_eco/src/rtl/thp_sram.sv",
    "build/thp_top_eco/src/rtl/thp_coef_store.sv",
    "build/thp_top_eco/src/rtl/thp_coef_access.sv",
    "build/thp_top_eco/src/rtl/thp_input_stage.sv",
    "build/thp_top_eco/src/rtl/thp_dispatch.sv",
    "build/thp_top_eco/src/rtl/thp_collector.sv",
    "build/thp_top_eco/src/rtl/thp_line_mask.sv",
    "build/thp_top_eco/src/rtl/thp_line_enable.sv",
    "build/thp_top_eco/src/rtl/thp_apb_slave.sv",
    "build/thp_top_eco/src/rtl/thp_top.sv"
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
      "build/thp_top_eco/src/tb/thp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/thp_top_eco/src/tests/cases"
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
    ],
    "defines": [
      "THP_CASES=\"build/thp_top_eco/src/tests/cases\""
    ]
  },
  "spec": "build/thp_top_eco/src/doc/specification.rst",
  "model": "build/thp_top_eco/src/model/thp_model.py",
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
