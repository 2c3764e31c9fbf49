# ============================================================================
# eco.tcl  Timing ECO on the routed database
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

load_stage_corners $results/9_droute.odb

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $signal_layers
set_thread_count $route_threads

# ============================================================================
# Misses on extracted wires
# ============================================================================

extract_parasitics -ext_model_file $rcx_rules
write_spef $results/eco_before.spef

proc worst_slacks {spef} {
  global sdc_func
  set ::test_pins_free 0
  read_sdc_checked $sdc_func
  read_spef $spef
  set setup [sta::worst_slack -max]
  set ::test_pins_free 1
  read_sdc_checked $sdc_func
  read_spef $spef
  set hold [sta::worst_slack -min]
  return [list $setup $hold]
}

lassign [worst_slacks $results/eco_before.spef] setup hold
set summary [open $results/reports/eco.rpt w]
puts $summary [format "%-30s %8.3f ns" "setup before" $setup]
puts $summary [format "%-30s %8.3f ns" "hold before (test pins free)" $hold]

# ============================================================================
# Repair and incremental route
# ============================================================================

# Only a miss starts an ECO, or ECO_FORCE for a trial of the stage. Changed
# cells are placed among the fill, and only the nets whose pins moved are
# routed again.
set forced [expr {[info exists ::env(ECO_FORCE)] && $::env(ECO_FORCE)}]
if {$setup < 0.0 || $hold < 0.0 || $forced} {
  remove_fillers
  global_route -start_incremental
  set ::test_pins_free 0
  read_sdc_checked $sdc_func
  read_spef $results/eco_before.spef
  repair_timing -setup -setup_margin $setup_margin
  set ::test_pins_free 1
  read_sdc_checked $sdc_func
  read_spef $results/eco_before.spef
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $results/reports/eco_drc.rpt -verbose 1
  filler_placement $filler_cells
  global_connect

  extract_parasitics -ext_model_file $rcx_rules
  write_spef $results/eco_after.spef
  lassign [worst_slacks $results/eco_after.spef] setup hold
  puts $summary [format "%-30s %8.3f ns" "setup after" $setup]
  puts $summary [format "%-30s %8.3f ns" "hold after (test pins free)" $hold]
} else {
  puts $summary "no miss, so the routed database is kept as it is"
}
close $summary
puts [read_file $results/reports/eco.rpt]

write_db $results/10_eco.odb
