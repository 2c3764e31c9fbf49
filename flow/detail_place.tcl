# ============================================================================
# detail_place.tcl  Port buffers, repair, legal placement and timing
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/checks.tcl

load_stage $results/5_stitch.odb

set block [ord::get_db_block]

set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement

repair_tie_fanout
buffer_ports
set_max_transition $data_slew_limit [current_design]
repair_design

# Design repair saw scan_en and scan_mode free. Setup repair and the report
# work in the functional mode, with both held at 0 as the SDC does without
# ::test_pins_free.
set flow_worst [sta::worst_slack -max]
set flow_total [sta::total_negative_slack -max]

set ::test_pins_free 0
read_sdc $sdc_func
estimate_parasitics -placement

repair_timing -setup

# ============================================================================
# Legal placement
# ============================================================================

adopt_band_cells $block
detailed_placement

# ============================================================================
# Spares
# ============================================================================

# The spares are legalized with every other cell locked, so that they take
# free sites and leave the placement that repair timed as it is. They stay
# held after that, so that later legalization does not push them about.
source flow/spares.tcl

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
global_connect

set faults 0
if {[catch {check_placement -verbose -report_file_name $results/reports/placement_faults.rpt} message]} {
  puts "Error: placement check failed: $message"
  incr faults
}
incr faults [check_supply_pins $block]
if {$faults > 0} {
  write_db $results/6_dplace_failed.odb
  puts "Error: detailed placement checks failed"
  exit 1
}

# ============================================================================
# Results
# ============================================================================

write_db      $results/6_dplace.odb
write_def     $results/placed.def
write_verilog $results/placed.v

# ============================================================================
# Timing
# ============================================================================

estimate_parasitics -placement

set timing $results/reports/timing_func.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > $timing
report_checks -path_delay min -group_path_count 5 -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

set cells 0
set macros 0
set spares 0
set spare_ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {![string match spare_* [$inst getName]]} {
    incr cells
  } elseif {[string match sg13g2_tie* [$master getName]]} {
    incr spare_ties
  } else {
    incr spares
  }
}

set summary [open $results/reports/dplace.rpt w]
puts $summary [format "%-34s %10.3f ns" "func worst slack (setup)" [sta::worst_slack -max]]
puts $summary [format "%-34s %10.3f ns" "func total negative slack" [sta::total_negative_slack -max]]
puts $summary [format "%-34s %10.3f ns" "func worst slack (hold)" [sta::worst_slack -min]]
puts $summary [format "%-34s %10.3f ns" "test pins free, worst slack" $flow_worst]
puts $summary [format "%-34s %10.3f ns" "test pins free, total negative" $flow_total]
puts $summary "(test pins free: after design repair, before setup repair)"
puts $summary [format "%-34s %10d" "placed cells (no spares)" $cells]
puts $summary [format "%-34s %10d" "spare cells" $spares]
puts $summary [format "%-34s %10d" "spare tie cells" $spare_ties]
puts $summary [format "%-34s %10d" "macros" $macros]

# Band density
set dbu [$block getDbUnitsPerMicron]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set area 0.0
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      incr members
    }
  }
  set band_area [expr {double([$box dx]) * [$box dy]}]
  puts $summary [format "%-34s %10.1f %% (%d cells)" "density [$region getName]" \
    [expr {100.0 * $area / $band_area}] $members]
}
close $summary
report_design_area
puts [read_file $results/reports/dplace.rpt]

# ============================================================================
# Congestion
# ============================================================================

# The global route is taken for its overflow figures only. The database and
# DEF above are written without it.
global_route -allow_congestion -congestion_report_file $results/reports/congestion.rpt
