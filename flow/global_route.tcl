# ============================================================================
# global_route.tcl  Global routing, repair, antennas and fill
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

load_stage_corners $results/7_cts.odb

set block [ord::get_db_block]

# Metal1 carries the rails and the cell pins. Metal2 and Metal3 are kept
# lighter than the stock setting because pin access crowds them, which
# slows detailed routing more than anything else.
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Input diodes
# ============================================================================

# The LEF abstract carries no gate area behind the input pins, so the top
# level cannot see an antenna fault on a net into the block. Each input
# port gets a diode beside the first gate that it drives, the load nearest
# to its pin.
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
    continue
  }
  lassign [box_centre [$bterm getBBox]] pin_x pin_y
  set gate NULL
  set nearest {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [box_centre [[$iterm getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "NULL"} {
    puts "Error: input port [$bterm getName] drives no gate"
    exit 1
  }

  set name "input_diode_[regsub -all {[^A-Za-z0-9]+} [string trimright [$bterm getName] \]] _]"
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setLocation {*}[$gate getLocation]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  lappend diodes [list [$bterm getName] $diode $gate]
}

# Wiring is refused on a dont_touch cell, so the flag is set once the diodes
# are connected. Repair then leaves them on their nets.
foreach entry $diodes {
  [lindex $entry 1] setDoNotTouch 1
}

global_connect
detailed_placement

set dbu [$block getDbUnitsPerMicron]
set report [open $results/reports/input_diodes.rpt w]
puts $report [format "%-20s %-28s %-28s %s" port diode gate "distance (um)"]
foreach entry $diodes {
  lassign $entry port diode gate
  lassign [box_centre [$diode getBBox]] diode_x diode_y
  lassign [box_centre [$gate getBBox]] gate_x gate_y
  set distance [expr {double(abs($diode_x - $gate_x) + abs($diode_y - $gate_y)) / $dbu}]
  puts $report [format "%-20s %-28s %-28s %8.2f" $port [$diode getName] [$gate getName] $distance]
}
puts $report "input diodes [llength $diodes]"
close $report
puts "Input diodes: [llength $diodes]"

# ============================================================================
# Route and repair
# ============================================================================

global_route -congestion_report_file $results/reports/groute_congestion.rpt
estimate_parasitics -global_routing

# Routed wires extract heavier than these estimates, and the slow corner's
# SPEF carries 12% more capacitance, so slews are repaired with 10% of the
# limit in hand. A long net into a clock gate enable ended 4% over without it.
set ::test_pins_free 0
read_sdc_checked $sdc_func
estimate_parasitics -global_routing
set_max_transition $data_slew_limit [current_design]
repair_design -slew_margin 10
repair_timing -setup -setup_margin $setup_margin

set ::test_pins_free 1
read_sdc_checked $sdc_func
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin

# Hold cells ahead of the SRAM data pins can break their slew limit, so
# the limits are repaired once more and hold checked again after it.
set ::test_pins_free 0
read_sdc_checked $sdc_func
estimate_parasitics -global_routing
set_max_transition $data_slew_limit [current_design]
repair_design -slew_margin 10

set ::test_pins_free 1
read_sdc_checked $sdc_func
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin

detailed_placement
global_route -congestion_report_file $results/reports/groute_congestion.rpt

# ============================================================================
# Antennas
# ============================================================================

repair_antennas $antenna_cell -ratio_margin 20
detailed_placement
global_route -congestion_report_file $results/reports/groute_congestion.rpt
check_antennas -report_file $results/reports/groute_antenna.rpt

# ============================================================================
# Fill
# ============================================================================

# Filler cells only, placed ahead of detailed routing. Decap cells break
# the Metal1 spacing rule of the deck.
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $results/reports/groute_placement.rpt

write_db  $results/8_groute.odb
write_guides $results/8_groute.guide

# ============================================================================
# Timing
# ============================================================================

set ::test_pins_free 0
read_sdc_checked $sdc_func
estimate_parasitics -global_routing
set summary $results/reports/groute.rpt
file delete $summary
report_corners $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
puts [read_file $summary]
