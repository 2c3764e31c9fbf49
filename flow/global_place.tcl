# ============================================================================
# global_place.tcl  Global placement and the checks that stop the flow
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/checks.tcl

load_stage $results/3_scan.odb

set block [ord::get_db_block]

# ============================================================================
# Placement
# ============================================================================

set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

global_placement -timing_driven -density $place_density -random_seed $place_seed
adopt_band_cells $block

estimate_parasitics -placement
report_design_area

# ============================================================================
# Checks
# ============================================================================

set faults [dict create]
dict set faults sdc           [check_sdc_matches]
dict set faults unconstrained [check_unconstrained $results/reports/unconstrained.rpt]
dict set faults macros        [check_macros $block]
dict set faults supplies      [check_supply_pins $block -floorplanning]

set report [open $results/reports/global_place_checks.rpt w]
dict for {check count} $faults {
  puts $report [format "%-16s %6d" $check $count]
}
close $report
puts [read_file $results/reports/global_place_checks.rpt]

dict for {check count} $faults {
  if {$count > 0} {
    write_db $results/4_gplace_failed.odb
    puts "Error: global placement checks failed"
    exit 1
  }
}

write_db $results/4_gplace.odb
