# ============================================================================
# kadina_cap_eco_density.toml  Density rules of release 1.2's GDS
# ============================================================================

include = ["signoff/kadina_cap_eco.toml"]

# The kit's density deck holds whole-chip rules beside the block's own. The
# block fills Activ and Metal1 to TopMetal1 inside its outline, and leaves
# TopMetal2 to the level above, so this run judges the fill and lists TM2.c
# as pending. make signoff runs it with --only drc after the whole run.
[decks]
density = true
