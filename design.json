{
  "top": "cce",
  "files": [
    "rtl/cce_pkg.sv",
    "rtl/cce_clock_gate.sv",
    "rtl/cce_sync.sv",
    "rtl/cce_reset_sync.sv",
    "rtl/cce_sram_256x32.sv",
    "rtl/cce_sram_256x48.sv",
    "rtl/cce_sram_256x64.sv",
    "rtl/cce_input.sv",
    "rtl/cce_carry_save.sv",
    "rtl/cce_shaper.sv",
    "rtl/cce_lattice.sv",
    "rtl/cce_tracking.sv",
    "rtl/cce_dither.sv",
    "rtl/cce_output.sv",
    "rtl/cce_engine.sv",
    "rtl/cce_async_fifo.sv",
    "rtl/cce_ring_node.sv",
    "rtl/cce_config.sv",
    "rtl/cce_mbist.sv",
    "rtl/cce_bus_stage.sv",
    "rtl/cce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.27, "target_ns": 7.27},
    {"port": "ring_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cce_tb",
    "files": ["tb/cce_reference_pkg.sv", "tb/cce_tb.sv"],
    "inc": [],
    "data": ["tests/cases/golden"],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": ["+test=workload", "+test=tables", "+test=ring", "+test=core_reset", "+test=ring_reset",
                 "+test=both_resets", "+test=bypass", "+test=lines", "+test=dark", "+test=mbist",
                 "+test=golden", "+test=ring_read"]
  },
  "spec": "doc/spec.rst",
  "model": "model/cce_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "throughput_mpixel_s", "claimed": 137.5},
  "lineage": {"kind": "own", "documents": []}
}
