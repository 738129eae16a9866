{
  "top": "ccu_top",
  "files": [
    "build/eco/src/rtl/ccu_pkg.sv",
    "build/eco/src/rtl/ccu_async_fifo.sv",
    "build/eco/src/rtl/ccu_bank_ctrl.sv",
    "build/eco/src/rtl/ccu_clock_gate.sv",
    "build/eco/src/rtl/ccu_edge_classify.sv",
    "build/eco/src/rtl/ccu_edge_stage.sv",
    "build/eco/src/rtl/ccu_event_counter.sv",
    "build/eco/src/rtl/ccu_fabric_decoder.sv",
    "build/eco/src/rtl/ccu_fabric_encoder.sv",
    "build/eco/src/rtl/ccu_fabric_port.sv",
    "build/eco/src/rtl/ccu_filter.sv",
    "build/eco/src/rtl/ccu_find_context.sv",
    "build/eco/src/rtl/ccu_hist_ram.sv",
    "build/eco/src/rtl/ccu_histogram.sv",
    "build/eco/src/rtl/ccu_label_out.sv",
    "build/eco/src/rtl/ccu_lane.sv",
    "build/eco/src/rtl/ccu_link_dispatch.sv",
    "build/eco/src/rtl/ccu_parent_ram.sv",
    "build/eco/src/rtl/ccu_receive_queue.sv",
    "build/eco/src/rtl/ccu_reset_ctrl.sv",
    "build/eco/src/rtl/ccu_root_cache.sv",
    "build/eco/src/rtl/ccu_root_match.sv",
    "build/eco/src/rtl/ccu_rr_arbiter.sv",
    "build/eco/src/rtl/ccu_sampler.sv",
    "build/eco/src/rtl/ccu_sequencer.sv",
    "build/eco/src/rtl/ccu_stage_ram.sv",
    "build/eco/src/rtl/ccu_sync.sv",
    "build/eco/src/rtl/ccu_tile_check.sv",
    "build/eco/src/rtl/ccu_top.sv",
    "build/eco/src/rtl/ccu_xbar.sv",
    "build/eco/src/rtl/ccu_xbar_switch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_fab",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ccu_top_tb",
    "files": [
      "build/eco/src/tb/ccu_tb_pkg.sv",
      "build/eco/src/tb/ccu_top_tb.sv"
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
      "+test=packets +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_fab +seed=1",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ccu_model.py",
  "macros": [
    "ccu_lane",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ccu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_workload_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
