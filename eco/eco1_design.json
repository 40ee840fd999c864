{
  "top": "cyanite_rre",
  "files": [
    "build/eco1/src/rtl/rre_pkg.sv",
    "build/eco1/src/rtl/rre_clock_gate.sv",
    "build/eco1/src/rtl/rre_reset_sync.sv",
    "build/eco1/src/rtl/rre_sram_256x128.sv",
    "build/eco1/src/rtl/rre_sram_256x64.sv",
    "build/eco1/src/rtl/rre_lane.sv",
    "build/eco1/src/rtl/rre_final_pipe.sv",
    "build/eco1/src/rtl/rre_finalizer.sv",
    "build/eco1/src/rtl/rre_ingress.sv",
    "build/eco1/src/rtl/rre_tracker.sv",
    "build/eco1/src/rtl/rre_egress.sv",
    "build/eco1/src/rtl/rre_host_pipe.sv",
    "build/eco1/src/rtl/cyanite_rre.sv"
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
      "build/eco1/src/tb/macros/fakeram_256x128.sv",
      "build/eco1/src/tb/macros/fakeram_256x64.sv",
      "build/eco1/src/tb/rre_ref_pkg.sv",
      "build/eco1/src/tb/rre_stim_pkg.sv",
      "build/eco1/src/tb/rre_tb.sv"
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
    ]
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
  }
}
