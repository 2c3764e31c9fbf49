# ============================================================================
# reset_x_bist_fault.sed  Lane column enable flop without its reset
# ============================================================================
s/^\( *\)column_enable <= 1'b0;$/\1\/\/ reset of column_enable removed/
