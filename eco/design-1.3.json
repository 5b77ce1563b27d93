{
  "top": "scu",
  "files": [
    "build/r13/rtl/scu_pkg.sv",
    "build/r13/rtl/scu.sv",
    "build/r13/rtl/scu_background.sv",
    "build/r13/rtl/scu_clock_gate.sv",
    "build/r13/rtl/scu_core_link.sv",
    "build/r13/rtl/scu_cost.sv",
    "build/r13/rtl/scu_lane.sv",
    "build/r13/rtl/scu_lane_input.sv",
    "build/r13/rtl/scu_regs.sv",
    "build/r13/rtl/scu_reset_sync.sv",
    "build/r13/rtl/scu_seam.sv",
    "build/r13/rtl/scu_sram_2048x39.sv",
    "build/r13/rtl/scu_sram_256x128.sv",
    "build/r13/rtl/scu_sync.sv",
    "build/r13/rtl/scu_traceback.sv"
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
      "build/r13/tb/models/fakeram_256x128.sv",
      "build/r13/tb/models/fakeram7_2048x39.sv",
      "build/r13/tb/scu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/r13/tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/r13/tests/cases",
      "+test=commit_frames +seed=2 +cases=build/r13/tests/cases",
      "+test=stalls +seed=3 +cases=build/r13/tests/cases",
      "+test=framing +seed=4 +cases=build/r13/tests/cases",
      "+test=enable +seed=5 +cases=build/r13/tests/cases",
      "+test=core_reset +seed=6 +cases=build/r13/tests/cases",
      "+test=fabric_reset +seed=7 +cases=build/r13/tests/cases",
      "+test=commit +seed=8 +cases=build/r13/tests/cases",
      "+test=registers +seed=9 +cases=build/r13/tests/cases",
      "+test=previous_frame +seed=10 +cases=build/r13/tests/cases +verilator+rand+reset+2 +verilator+seed+10",
      "+test=edge_weights +seed=11 +cases=build/r13/tests/cases",
      "+test=edge_stripes +seed=13 +cases=build/r13/tests/cases"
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
