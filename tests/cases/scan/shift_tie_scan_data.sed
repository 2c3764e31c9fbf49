# ============================================================================
# shift_tie_scan_data.sed  Scan data of one lane flop tied low
# ============================================================================
# expect: breaks after
s/(\n sg13g2_sdf[a-z0-9_]* \\g_lane\[3\]\.u_lane\.accumulator\[10\]\$_DFF_P_ +\([^;]*\.SCD\()[^)]*\)/\11'b0)/
