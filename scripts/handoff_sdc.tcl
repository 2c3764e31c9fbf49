# ============================================================================
# handoff_sdc.tcl  One mode's constraints resolved on the routed block
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

set mode   $::env(HANDOFF_MODE)
set output $::env(HANDOFF_SDC)

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty $lib
}
read_db $results/final.odb

# The SPEF is read ahead of the constraints, as sign-off does, so that the
# reference pins of the port budgets are chosen on the extracted tree.
read_spef $results/final.spef
set ::clock_tree_built 1
set ::test_pins_free 0
read_sdc_checked constraints/kadina_cap_$mode.sdc
if {[llength $::sdc_misses] > 0} {
  puts "Error: [llength $::sdc_misses] constraints of mode $mode match nothing"
  exit 1
}

write_sdc -no_timestamp -digits 4 $output
