# ============================================================================
# shift_gate_test_enable.sed  Test enable of one clock gate tied low
# ============================================================================
# expect: failed in simulation
# The gate then passes the clock only when its functional enable is high, so
# the flops behind it miss shift edges.
s/(\n sg13g2_slgcp_1 \\g_lane\[0\]\.u_lane\.u_accumulator_gate\.u_gate +\([^;]*\.SCE\()[^)]*\)/\11'b0)/
