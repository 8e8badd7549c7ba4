{
  "top": "cre_tile",
  "files": [
    "rtl/cre_pkg.sv",
    "rtl/cre_cost_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/context_store.sv",
    "rtl/scan_sequencer.sv",
    "rtl/tile_read_port.sv",
    "rtl/group_context.sv",
    "rtl/level_lanes.sv",
    "rtl/side_cost.sv",
    "rtl/rate_accumulator.sv",
    "rtl/cre_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "scan_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tile_tb",
    "files": ["tb/cre_ref_pkg.sv", "tb/cre_bench_pkg.sv", "tb/tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 1,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=cases",
      "+test=small",
      "+test=reset",
      "+test=bist",
      "+test=stalls",
      "+test=contexts",
      "+test=zero"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cre_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tile/config.mk", "sdc": ["constraints/cre_tile.sdc"]},
  "goal": {"figure": "tu32_cycles_at_four_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
