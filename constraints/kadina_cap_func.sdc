# ============================================================================
# kadina_cap_func.sdc  Functional-mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 7.518 [get_ports clk]
create_clock -name ring_clk -period 40.0  [get_ports ring_clk]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------
# Functional mode holds scan shift and the reset bypass off. The layout flow
# sets ::test_pins_free so that placement and repair also see the shift paths
# and the bypassed resets, which sign-off times in the shift mode.
if {!([info exists ::test_pins_free] && $::test_pins_free)} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}

source [file join [file dirname [info script]] kadina_cap_common.sdc]
