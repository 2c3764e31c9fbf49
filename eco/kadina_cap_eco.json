{
  "top": "kadina_cap",
  "files": [
    "build/kadina_cap_eco/src/rtl/cap_sync.sv",
    "build/kadina_cap_eco/src/rtl/cap_reset_sync.sv",
    "build/kadina_cap_eco/src/rtl/cap_clock_gate.sv",
    "build/kadina_cap_eco/src/rtl/cap_sram_2p.sv",
    "build/kadina_cap_eco/src/rtl/cap_lane.sv",
    "build/kadina_cap_eco/src/rtl/cap_sequencer.sv",
    "build/kadina_cap_eco/src/rtl/cap_combiner.sv",
    "build/kadina_cap_eco/src/rtl/cap_tx_shaper.sv",
    "build/kadina_cap_eco/src/rtl/cap_mbist.sv",
    "build/kadina_cap_eco/src/rtl/cap_config.sv",
    "build/kadina_cap_eco/src/rtl/cap_ring_node.sv",
    "build/kadina_cap_eco/src/rtl/kadina_cap.sv"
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
    "files": ["build/kadina_cap_eco/src/tb/kadina_cap_tb.sv"],
    "inc": [],
    "data": ["build/kadina_cap_eco/src/tests/cases"],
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
  "model": "build/kadina_cap_eco/src/model/cap_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/kadina_cap_func.sdc"]},
  "goal": {"figure": "bench_line_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Design Tools and Architectures for Dedicated DSP Processors"]}
}
