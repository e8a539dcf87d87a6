{
  "top": "galatia_iq",
  "files": [
    "build/eco/src/rtl/iq_sync.sv",
    "build/eco/src/rtl/iq_clock_mux.sv",
    "build/eco/src/rtl/iq_clock_gate.sv",
    "build/eco/src/rtl/iq_tie_cell.sv",
    "build/eco/src/rtl/iq_sram_bank.sv",
    "build/eco/src/rtl/iq_wakeup_matrix.sv",
    "build/eco/src/rtl/iq_age_matrix.sv",
    "build/eco/src/rtl/iq_select.sv",
    "build/eco/src/rtl/iq_dispatch.sv",
    "build/eco/src/rtl/iq_entries.sv",
    "build/eco/src/rtl/iq_issue.sv",
    "build/eco/src/rtl/iq_predictor.sv",
    "build/eco/src/rtl/iq_registers.sv",
    "build/eco/src/rtl/iq_ahb_slave.sv",
    "build/eco/src/rtl/galatia_iq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk0",
      "period_ns": null,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk1",
      "period_ns": null,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk2",
      "period_ns": null,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk3",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "galatia_iq_tb",
    "files": [
      "build/eco/src/tb/fakeram_256x64.sv",
      "build/eco/src/model/galatia_iq_model.sv",
      "build/eco/src/tb/galatia_iq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=chains",
      "+test=window",
      "+test=loads",
      "+test=predictor",
      "+test=training",
      "+test=flush",
      "+test=starve",
      "+test=registers",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/galatia_iq_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dispatch_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
