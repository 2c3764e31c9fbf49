// ============================================================================
// kadina_cap_tb.f  Simulator file list of the testbench
// ============================================================================
-nospecify
rtl/cap_sync.sv
rtl/cap_reset_sync.sv
rtl/cap_clock_gate.sv
rtl/cap_sram_2p.sv
rtl/cap_lane.sv
rtl/cap_sequencer.sv
rtl/cap_combiner.sv
rtl/cap_tx_shaper.sv
rtl/cap_mbist.sv
rtl/cap_config.sv
rtl/cap_ring_node.sv
rtl/kadina_cap.sv
tb/cap_sram_fault_pkg.sv
tb/cap_sram_model.sv
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
tb/kadina_cap_tb.sv
