# ============================================================================
# picture.tcl  Picture of the placed design
# ============================================================================

source flow/settings.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $results/placed.def

set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$results/reports/placed.png"}]
save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Regions true} \
  $picture
