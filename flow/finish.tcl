# ============================================================================
# finish.tcl  Extraction, final views and timing
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

load_stage_corners $results/10_eco.odb

set block [ord::get_db_block]

# ============================================================================
# Final views
# ============================================================================

# The DEF and database are written before extraction, which drops the
# router's patches.
write_db      $results/final.odb
write_def     $results/final.def
write_verilog $results/final.v
write_sdc     $results/final.sdc

# ============================================================================
# Extraction and timing
# ============================================================================

# The kit's open min and max rule sets read 2.4 to 3 times the reference
# capacitance on this layout, so the corners scale the reference extraction.
# final.spef is the slow corner.
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/final_typical.spef
write_corner_spefs $results/final_typical.spef $results/final.spef $results/final_fast.spef

# Both corners time on the same extracted wires after the constraints are
# read again, each with its own SPEF.
set ::test_pins_free 0
read_sdc_checked $sdc_func
read_spef -corner slow $results/final.spef
read_spef -corner fast $results/final_fast.spef
set summary $results/reports/final.rpt
file delete $summary
report_corners $summary
report_clock_skew -digits 3 >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > $results/reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -digits 3 > $results/reports/final_hold.rpt
puts [read_file $summary]
