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

# Each corner times on the nominal extraction scaled as in the finish stage.
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/eco_before.spef
write_corner_spefs $results/eco_before.spef $results/eco_before_slow.spef $results/eco_before_fast.spef

proc read_corner_spefs {name} {
  global results
  read_spef -corner slow $results/${name}_slow.spef
  read_spef -corner fast $results/${name}_fast.spef
}

proc worst_slacks {name} {
  global sdc_func
  set ::test_pins_free 0
  read_sdc_checked $sdc_func
  read_corner_spefs $name
  set setup [sta::worst_slack -max]
  set ::test_pins_free 1
  read_sdc_checked $sdc_func
  read_corner_spefs $name
  set hold [sta::worst_slack -min]
  return [list $setup $hold]
}

proc slew_misses {name} {
  global sdc_func data_slew_limit
  set ::test_pins_free 0
  read_sdc_checked $sdc_func
  read_corner_spefs $name
  set_max_transition $data_slew_limit [current_design]
  return [sta::max_slew_violation_count]
}

lassign [worst_slacks eco_before] setup hold
set slews [slew_misses eco_before]
set summary [open $results/reports/eco.rpt w]
puts $summary [format "%-30s %8.3f ns" "setup before" $setup]
puts $summary [format "%-30s %8.3f ns" "hold before (test pins free)" $hold]
puts $summary [format "%-30s %8d" "slews over the bound before" $slews]

# ============================================================================
# Repair and incremental route
# ============================================================================

# A path within the fill's allowance, a data slew over the bound or a hold
# miss starts an ECO, or ECO_FORCE for a trial of the stage. Changed cells
# are placed among the fill, and only the nets whose pins moved are routed
# again.
set forced [expr {[info exists ::env(ECO_FORCE)] && $::env(ECO_FORCE)}]
if {$setup < $eco_setup_margin || $hold < 0.0 || $slews > 0 || $forced} {
  remove_fillers
  global_route -start_incremental
  set ::test_pins_free 0
  read_sdc_checked $sdc_func
  read_corner_spefs eco_before
  set_max_transition $data_slew_limit [current_design]
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  set ::test_pins_free 1
  read_sdc_checked $sdc_func
  read_corner_spefs eco_before
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $results/reports/eco_drc.rpt -verbose 1
  filler_placement $filler_cells
  global_connect

  extract_parasitics -ext_model_file $rcx_rules
  write_spef $results/eco_after.spef
  write_corner_spefs $results/eco_after.spef $results/eco_after_slow.spef $results/eco_after_fast.spef
  lassign [worst_slacks eco_after] setup hold
  set slews [slew_misses eco_after]
  puts $summary [format "%-30s %8.3f ns" "setup after" $setup]
  puts $summary [format "%-30s %8.3f ns" "hold after (test pins free)" $hold]
  puts $summary [format "%-30s %8d" "slews over the bound after" $slews]
} else {
  puts $summary "no path within the allowance and no hold miss, so the routed database is kept as it is"
}
close $summary
puts [read_file $results/reports/eco.rpt]

write_db $results/10_eco.odb
