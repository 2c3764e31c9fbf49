# ============================================================================
# picture.tcl  Picture of the routed design
# ============================================================================

source flow/settings.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$results/final.def"}]

# Supply straps and fill are left out, so that cells, SRAMs and signal
# wiring show.
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$results/reports/layout.png"}]
save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Regions true} \
  $picture
