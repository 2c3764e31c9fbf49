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
# Route and repair
# ============================================================================

global_route -congestion_report_file $results/reports/groute_congestion.rpt
estimate_parasitics -global_routing

set ::test_pins_free 0
read_sdc_checked $sdc_func
estimate_parasitics -global_routing
repair_design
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
repair_design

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
