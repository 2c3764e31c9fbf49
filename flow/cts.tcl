# ============================================================================
# cts.tcl  Clock trees and post-tree timing repair
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

load_stage_corners $results/6_dplace.odb

set block [ord::get_db_block]
release_bands $block

set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ============================================================================
# Clock trees
# ============================================================================

# The Liberty fanout limit of 8 binds the tree as well, so leaf clusters
# hold eight sinks at most. The skew bound keeps the tree from trading
# balance for data slack.
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf $clock_root_cell \
  -buf_list $clock_buffer_cells \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_span \
  -max_skew $clock_max_skew

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3 > $results/reports/cts_skew.rpt

# ============================================================================
# Post-tree repair
# ============================================================================

# The SDC is read again with the tree in place, so that the port budgets
# count from the mean clock arrival. Setup is repaired in the functional
# mode, hold with the test pins free, so that the shift paths are padded too.
set ::test_pins_free 0
read_sdc_checked $sdc_func
estimate_parasitics -placement
set_max_transition $data_slew_limit [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin

set ::test_pins_free 1
read_sdc_checked $sdc_func
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose -report_file_name $results/reports/cts_placement.rpt

# ============================================================================
# Results
# ============================================================================

write_db  $results/7_cts.odb
write_def $results/7_cts.def

set ::test_pins_free 0
read_sdc_checked $sdc_func
estimate_parasitics -placement
set summary $results/reports/cts.rpt
file delete $summary
report_corners $summary
report_clock_skew -digits 3 >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
puts [read_file $summary]
