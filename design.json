{
  "top": "warta_ufd",
  "files": [
    "rtl/ufd_pkg.sv",
    "rtl/ufd_bank_hash.sv",
    "rtl/ufd_sync.sv",
    "rtl/ufd_reset_sync.sv",
    "rtl/ufd_clock_gate.sv",
    "rtl/ufd_bank_ram.sv",
    "rtl/ufd_list_ram.sv",
    "rtl/ufd_handle_decode.sv",
    "rtl/ufd_neighbours.sv",
    "rtl/ufd_crossbar.sv",
    "rtl/ufd_find.sv",
    "rtl/ufd_growth.sv",
    "rtl/ufd_union.sv",
    "rtl/ufd_boundary_queue.sv",
    "rtl/ufd_loader.sv",
    "rtl/ufd_streamer.sv",
    "rtl/ufd_ring_node.sv",
    "rtl/ufd_ring_slice.sv",
    "rtl/ufd_engine_ctrl.sv",
    "rtl/ufd_engine.sv",
    "rtl/ufd_link_stage.sv",
    "rtl/ufd_dispatch.sv",
    "rtl/ufd_collect.sv",
    "rtl/ufd_ring_master.sv",
    "rtl/warta_ufd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "warta_ufd_tb",
    "files": [
      "tb/warta_ufd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=empty",
      "+test=dense",
      "+test=full",
      "+test=adjacent",
      "+test=formats",
      "+test=out_of_order",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=scan_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ufd_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "ufd_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/warta_ufd.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
