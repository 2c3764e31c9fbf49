# ============================================================================
# read_new_word.sed  Port A reads the word port B writes
# ============================================================================
s/^\( *a_read <= \)sensed(word_address, memory\[word_address\]);$/\1(B_MEN \&\& B_WEN \&\& B_ADDR == a_address) ? (memory[word_address] \& ~B_BM) | (B_DIN \& B_BM) : sensed(word_address, memory[word_address]);/
