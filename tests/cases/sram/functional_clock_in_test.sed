# ============================================================================
# functional_clock_in_test.sed  Port A clocked by A_CLK under BIST_EN
# ============================================================================
s/^\( *wire *a_clock *= (A_BIST_EN == 1'b1) ? \)A_BIST_CLK /\1A_CLK      /
