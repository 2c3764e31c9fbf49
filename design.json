{
  "top": "kadina_cap",
  "files": [
    "rtl/cap_sync.sv",
    "rtl/cap_reset_sync.sv",
    "rtl/cap_clock_gate.sv",
    "rtl/cap_sram_2p.sv",
    "rtl/cap_lane.sv",
    "rtl/cap_sequencer.sv",
    "rtl/cap_combiner.sv",
    "rtl/cap_tx_shaper.sv",
    "rtl/cap_mbist.sv",
    "rtl/cap_config.sv",
    "rtl/cap_ring_node.sv",
    "rtl/kadina_cap.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "kadina_cap_tb",
    "files": ["tb/kadina_cap_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=adapt",
      "+test=feedback",
      "+test=symbols",
      "+test=tx_timing",
      "+test=backpressure",
      "+test=one_line",
      "+test=registers",
      "+test=review"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cap_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/kadina_cap_func.sdc"]},
  "goal": {"figure": "bench_line_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Design Tools and Architectures for Dedicated DSP Processors"]}
}
