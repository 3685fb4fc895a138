{
  "top": "tile_router",
  "files": [
    "rtl/tr_pkg.sv",
    "rtl/tr_clock_gate.sv",
    "rtl/tr_reset.sv",
    "rtl/tr_config.sv",
    "rtl/tr_input.sv",
    "rtl/tr_tile_range.sv",
    "rtl/tr_edge_setup.sv",
    "rtl/tr_walker.sv",
    "rtl/tr_tile_test.sv",
    "rtl/tr_die_split.sv",
    "rtl/tr_queue_writer.sv",
    "rtl/tr_sram_2p_128x64.sv",
    "rtl/tr_die_queue.sv",
    "rtl/tile_router.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tile_router_tb",
    "files": [
      "tb/tile_router_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=row_hold",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=config",
      "+test=full_queue",
      "+test=edges",
      "+test=reset",
      "+test=toggle"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tile_router_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_prim_interval_cycles",
    "claimed": 3.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
