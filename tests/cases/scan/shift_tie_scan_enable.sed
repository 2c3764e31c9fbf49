# ============================================================================
# shift_tie_scan_enable.sed  Scan enable of one lane flop tied low
# ============================================================================
# expect: failed in simulation
# The chain still traces, so only the shift can show the fault.
s/(\n sg13g2_sdf[a-z0-9_]* \\g_lane\[1\]\.u_lane\.accumulator\[10\]\$_DFF_P_ +\([^;]*\.SCE\()[^)]*\)/\11'b0)/
