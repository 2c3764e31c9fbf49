# ============================================================================
# views.tcl  Hand-off LEF and Liberty views of the routed block
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

# One corner a session: with several corners loaded, the fast view takes
# the slow clock-to-output and hides hold misses at the level above.
set corner $::env(VIEW_CORNER)
set views  $results/views
file mkdir $views

foreach lef $lef_files {
  read_lef $lef
}
switch $corner {
  slow    { set libraries $lib_files;      set spef final.spef }
  fast    { set libraries $fast_lib_files; set spef final_fast.spef }
  typical { set libraries $typ_lib_files;  set spef final_typical.spef }
  default { puts "Error: no corner $corner"; exit 1 }
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $results/final.odb

set ::clock_tree_built 1
set ::test_pins_free 0
set ::timing_views 1
read_sdc_checked $sdc_func
read_spef $::env(VIEW_SPEF_DIR)/$spef
set_thread_count $thread_count

write_timing_model -library_name kadina_cap_$corner -cell_name kadina_cap $views/kadina_cap_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/kadina_cap.lef
}
