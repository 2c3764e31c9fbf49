# ============================================================================
# renamed_sequencer.sed  Sequencer cells under another prefix
# ============================================================================
# expect: registers /\^u_sequencer.*/ match nothing
s/u_sequencer\./u_scheduler./g
