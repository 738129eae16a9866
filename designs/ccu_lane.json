{
  "top": "ccu_lane",
  "files": [
    "rtl/ccu_pkg.sv",
    "rtl/ccu_bank_ctrl.sv",
    "rtl/ccu_clock_gate.sv",
    "rtl/ccu_find_context.sv",
    "rtl/ccu_lane.sv",
    "rtl/ccu_parent_ram.sv",
    "rtl/ccu_receive_queue.sv",
    "rtl/ccu_root_cache.sv",
    "rtl/ccu_root_match.sv",
    "rtl/ccu_rr_arbiter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ccu_lane_tb",
    "files": [
      "tb/ccu_tb_pkg.sv",
      "tb/ccu_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload"
    ],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=hooks +seed=1",
      "+test=hooks +seed=2",
      "+test=rules +seed=1",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=reset +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ccu_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ccu_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
