{
  "top": "ccu_top",
  "files": [
    "rtl/ccu_pkg.sv",
    "rtl/ccu_async_fifo.sv",
    "rtl/ccu_bank_ctrl.sv",
    "rtl/ccu_clock_gate.sv",
    "rtl/ccu_edge_classify.sv",
    "rtl/ccu_edge_stage.sv",
    "rtl/ccu_event_counter.sv",
    "rtl/ccu_fabric_decoder.sv",
    "rtl/ccu_fabric_encoder.sv",
    "rtl/ccu_fabric_port.sv",
    "rtl/ccu_filter.sv",
    "rtl/ccu_find_context.sv",
    "rtl/ccu_hist_ram.sv",
    "rtl/ccu_histogram.sv",
    "rtl/ccu_label_out.sv",
    "rtl/ccu_lane.sv",
    "rtl/ccu_link_dispatch.sv",
    "rtl/ccu_parent_ram.sv",
    "rtl/ccu_receive_queue.sv",
    "rtl/ccu_reset_ctrl.sv",
    "rtl/ccu_root_cache.sv",
    "rtl/ccu_root_match.sv",
    "rtl/ccu_rr_arbiter.sv",
    "rtl/ccu_sampler.sv",
    "rtl/ccu_sequencer.sv",
    "rtl/ccu_stage_ram.sv",
    "rtl/ccu_sync.sv",
    "rtl/ccu_tile_check.sv",
    "rtl/ccu_top.sv",
    "rtl/ccu_xbar.sv",
    "rtl/ccu_xbar_switch.sv"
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
      "tb/ccu_tb_pkg.sv",
      "tb/ccu_top_tb.sv"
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
