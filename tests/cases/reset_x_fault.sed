# ============================================================================
# reset_x_fault.sed  Shaper's sym_ready flop without its reset
# ============================================================================
s/^\( *\)sym_ready     <= 1'b0;$/\1\/\/ reset of sym_ready removed/
