{
  "top": "evs",
  "files": [
    "build/bstep/rtl/evs_pkg.sv",
    "build/bstep/rtl/evs_reset_sync.sv",
    "build/bstep/rtl/evs_clock_gate.sv",
    "build/bstep/rtl/evs_tie_low.sv",
    "build/bstep/rtl/evs_sram_sp.sv",
    "build/bstep/rtl/evs_sram_tp.sv",
    "build/bstep/rtl/evs_rr_arbiter.sv",
    "build/bstep/rtl/evs_ingress.sv",
    "build/bstep/rtl/evs_slot_ctrl.sv",
    "build/bstep/rtl/evs_head_bank.sv",
    "build/bstep/rtl/evs_issue.sv",
    "build/bstep/rtl/evs_backlog.sv",
    "build/bstep/rtl/evs_swap.sv",
    "build/bstep/rtl/evs_counters.sv",
    "build/bstep/rtl/evs_regs.sv",
    "build/bstep/rtl/evs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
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
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "evs_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_64x64.sv",
      "build/bstep/tb/evs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=peak",
      "+test=miss",
      "+test=popenq",
      "+test=swap",
      "+test=drain",
      "+test=regs",
      "+test=rst",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/evs_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/evs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
