# ============================================================================
# inverted_write_mask.sed  Port B write mask applied inverted
# ============================================================================
s/^\( *merged *= (memory\[word_address\] & \)~b_mask) | (b_data & b_mask);$/\1b_mask) | (b_data \& ~b_mask);/
