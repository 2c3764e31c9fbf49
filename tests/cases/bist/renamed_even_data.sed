# ============================================================================
# renamed_even_data.sed  Even BIST data flop under another name
# ============================================================================
# expect: B_BIST_DIN\[[0-9]*[02468]\] is driven by .*column_spare.*, not the lane.s .*column_data\[0\]
s/column_data\\\[0\\\]/column_spare\\[0\\]/g
