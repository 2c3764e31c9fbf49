# ============================================================================
# detail_route.tcl  Detailed routing
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

load_stage_corners $results/8_groute.odb

set_routing_layers -signal $signal_layers -clock $signal_layers
set_thread_count $route_threads

detailed_route \
  -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 \
  -output_drc $results/reports/droute_drc.rpt \
  -verbose 1

check_antennas -report_file $results/reports/droute_antenna.rpt
write_db $results/9_droute.odb
