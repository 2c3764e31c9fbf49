# ============================================================================
# kadina_cap_shift.sdc  Scan shift constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------
# Shift mode: every flop takes its scan input, and scan_mode hands both resets
# straight to the ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] kadina_cap_common.sdc]
