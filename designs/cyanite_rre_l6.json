{
  "top": "cyanite_rre",
  "files": [
    "rtl/rre_pkg.sv",
    "rtl/rre_clock_gate.sv",
    "rtl/rre_reset_sync.sv",
    "rtl/rre_sram_256x128.sv",
    "rtl/rre_sram_256x64.sv",
    "rtl/rre_lane.sv",
    "rtl/rre_final_pipe.sv",
    "rtl/rre_finalizer.sv",
    "rtl/rre_ingress.sv",
    "rtl/rre_tracker.sv",
    "rtl/rre_egress.sv",
    "rtl/rre_host_pipe.sv",
    "rtl/cyanite_rre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_host",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rre_tb",
    "files": [
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/rre_ref_pkg.sv",
      "tb/rre_stim_pkg.sv",
      "tb/rre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=orders",
      "+test=extremes",
      "+test=errors",
      "+test=stalls",
      "+test=odd_lengths",
      "+test=gaps",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "defines": {
      "RRE_LANES": "6"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/rre_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beat_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "RRE_LANES": "6"
  }
}
