{
  "top": "cre_top",
  "files": [
    "rtl/cre_pkg.sv",
    "rtl/cre_cost_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/synchronizer.sv",
    "rtl/context_store.sv",
    "rtl/scan_sequencer.sv",
    "rtl/tile_read_port.sv",
    "rtl/group_context.sv",
    "rtl/level_lanes.sv",
    "rtl/side_cost.sv",
    "rtl/rate_accumulator.sv",
    "rtl/cre_tile.sv",
    "rtl/reset_ctrl.sv",
    "rtl/level_input.sv",
    "rtl/buffer_slice.sv",
    "rtl/dispatcher.sv",
    "rtl/sram_bank.sv",
    "rtl/context_loader.sv",
    "rtl/rate_output.sv",
    "rtl/mbist.sv",
    "rtl/reg_port.sv",
    "rtl/reg_bridge.sv",
    "rtl/cre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "reg_clk", "period_ns": 10, "target_ns": 10},
    {"port": "scan_clk0", "period_ns": 10, "target_ns": 10},
    {"port": "scan_clk1", "period_ns": 10, "target_ns": 10},
    {"port": "scan_clk2", "period_ns": 10, "target_ns": 10},
    {"port": "scan_clk3", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "top_tb",
    "files": ["rtl/macro/fakeram7_64x256.sv", "tb/cre_ref_pkg.sv", "tb/cre_bench_pkg.sv", "tb/top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 9,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=small",
      "+test=random",
      "+test=contexts",
      "+test=zero",
      "+test=stalls",
      "+test=cases",
      "+test=malformed",
      "+test=registers",
      "+test=bist +sram_fault=*tile[2]*sram_a* +sram_fault_word=63 +sram_fault_bit=77 +failing_srams=0010",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cre_model.py",
  "macros": ["fakeram7_64x256", "cre_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/cre_top.sdc"]},
  "goal": {"figure": "coefficients_per_cycle_at_four_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
