# ============================================================================
# shift_swap_scan_data.sed  Scan data of two lane flops swapped
# ============================================================================
# expect: ends on scan_out|on no chain
# Run with sed -E -z: the netlist is one pattern space, so that the two
# connections can be exchanged in one substitution whichever comes first.
s/(\n sg13g2_sdf[a-z0-9_]* \\g_lane\[0\]\.u_lane\.accumulator\[10\]\$_DFF_P_ +\([^;]*\.SCD\()([^)]*)(\)[^;]*;.*\n sg13g2_sdf[a-z0-9_]* \\g_lane\[4\]\.u_lane\.accumulator\[10\]\$_DFF_P_ +\([^;]*\.SCD\()([^)]*)\)/\1\4\3\2)/
s/(\n sg13g2_sdf[a-z0-9_]* \\g_lane\[4\]\.u_lane\.accumulator\[10\]\$_DFF_P_ +\([^;]*\.SCD\()([^)]*)(\)[^;]*;.*\n sg13g2_sdf[a-z0-9_]* \\g_lane\[0\]\.u_lane\.accumulator\[10\]\$_DFF_P_ +\([^;]*\.SCD\()([^)]*)\)/\1\4\3\2)/
