{
  "top": "wcb",
  "files": [
    "build/src/2.1/rtl/wcb_sync.sv",
    "build/src/2.1/rtl/wcb_reset_sync.sv",
    "build/src/2.1/rtl/wcb_clock_gate.sv",
    "build/src/2.1/rtl/wcb_sram_64x64.sv",
    "build/src/2.1/rtl/wcb_store.sv",
    "build/src/2.1/rtl/wcb_mesh_in.sv",
    "build/src/2.1/rtl/wcb_match.sv",
    "build/src/2.1/rtl/wcb_order.sv",
    "build/src/2.1/rtl/wcb_write_path.sv",
    "build/src/2.1/rtl/wcb_drain.sv",
    "build/src/2.1/rtl/wcb_snoop.sv",
    "build/src/2.1/rtl/wcb_regs.sv",
    "build/src/2.1/rtl/wcb.sv"
  ],
  "inc": [],
  "defines": {
    "WCB_HIT_RESERVE": 3,
    "WCB_PACE_HOLD": 1,
    "WCB_PACE_LIMIT": 9
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "wcb_tb",
    "files": [
      "build/src/2.1/tb/wcb_model_pkg.sv",
      "build/src/2.1/tb/wcb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=1.000",
      "+test=random +seed=1 +period_ns=1.000",
      "+test=random +seed=2 +period_ns=1.000",
      "+test=ordering +period_ns=1.000",
      "+test=pacing +period_ns=1.000",
      "+test=fill +period_ns=1.000",
      "+test=regs +period_ns=1.000",
      "+test=reset_core +period_ns=1.000",
      "+test=reset_apb +period_ns=1.000",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+11 +period_ns=1.000",
      "+test=timeout,pacing_hold,drain_pacing +period_ns=1.000",
      "+test=alloc,priority,hit_slots +period_ns=1.000"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wcb_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/wcb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_snoops_mixed_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
