{
  "top": "xde",
  "files": [
    "rtl/xde_pkg.sv",
    "rtl/xde_reset_sync.sv",
    "rtl/xde_clock_gate.sv",
    "rtl/xde_sram_256x64.sv",
    "rtl/xde_pe.sv",
    "rtl/xde_pe_array.sv",
    "rtl/xde_xdrop.sv",
    "rtl/xde_slice_store.sv",
    "rtl/xde_strip_loader.sv",
    "rtl/xde_window_loader.sv",
    "rtl/xde_sequencer.sv",
    "rtl/xde_result.sv",
    "rtl/xde_control.sv",
    "rtl/xde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ctl_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "xde_tb",
    "files": [
      "tb/xde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=regress",
      "+test=regress +cases=directed",
      "+test=workload",
      "+test=stalls",
      "+test=axi",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=short",
      "+test=register_meetings",
      "+test=banks",
      "+test=reset_meetings"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/xde_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/xde.sdc"
    ]
  },
  "goal": {
    "figure": "cells_per_cycle_per_pe",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "PE Array walkthrough"
    ]
  }
}
