# ============================================================================
# tree_sram_on_root.sed  One SRAM clock pin moved onto the clock root
# ============================================================================
# expect: with no buffer on the way
s/ \( g_lane\\\[0\\\]\.u_lane\.u_sram\.u_macro A_CLK \)//
s/(\n +- clk \( PIN clk \))/\1 ( g_lane\\[0\\].u_lane.u_sram.u_macro A_CLK )/
