{
  "top": "scu",
  "files": [
    "rtl/scu_pkg.sv",
    "rtl/scu.sv",
    "rtl/scu_background.sv",
    "rtl/scu_clock_gate.sv",
    "rtl/scu_core_link.sv",
    "rtl/scu_cost.sv",
    "rtl/scu_lane.sv",
    "rtl/scu_lane_input.sv",
    "rtl/scu_regs.sv",
    "rtl/scu_reset_sync.sv",
    "rtl/scu_seam.sv",
    "rtl/scu_sram_2048x39.sv",
    "rtl/scu_sram_256x128.sv",
    "rtl/scu_sync.sv",
    "rtl/scu_traceback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 1.876,
      "target_ns": 1.876
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scu_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_2048x39.sv",
      "tb/scu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=commit_frames +seed=2",
      "+test=stalls +seed=3",
      "+test=framing +seed=4",
      "+test=enable +seed=5",
      "+test=core_reset +seed=6",
      "+test=fabric_reset +seed=7",
      "+test=commit +seed=8",
      "+test=registers +seed=9",
      "+test=previous_frame +seed=10 +verilator+rand+reset+2 +verilator+seed+10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/scu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/scu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
