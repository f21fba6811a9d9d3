{
  "top": "shimoda_ade",
  "files": [
    "rtl/ade_sync.sv",
    "rtl/ade_reset_sync.sv",
    "rtl/ade_clock_gate.sv",
    "rtl/ade_sram.sv",
    "rtl/ade_lane.sv",
    "rtl/ade_intake.sv",
    "rtl/ade_chain.sv",
    "rtl/ade_combine.sv",
    "rtl/ade_update.sv",
    "rtl/ade_slice.sv",
    "rtl/ade_push.sv",
    "rtl/ade_sched.sv",
    "rtl/ade_regs.sv",
    "rtl/ade_apb.sv",
    "rtl/shimoda_ade.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shimoda_ade_tb",
    "files": [
      "tb/ade_tb_pkg.sv",
      "tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "tb/shimoda_ade_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=interval2",
      "+test=random +seed=1",
      "+test=malformed +then=replay",
      "+test=window +then=coef_b2b",
      "+test=config +then=step_span",
      "+test=saturate",
      "+test=repush",
      "+test=core_reset +then=ack_reset",
      "+test=apb_reset",
      "+test=defer +then=acc_hold",
      "+test=conditions +then=random_b2b +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ade_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/shimoda_ade.sdc",
      "constraints/shimoda_ade_scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snapshot_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Greedy Vector Approximation Based on Rotation for Multiplierless Complex Products"
    ]
  }
}
