# ============================================================================
# power_figures.tcl  Power of one activity window, typical corner
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty $lib
}
read_verilog $netlist
link_design $top

# A SPEF comes from the routed design, whose clock tree is built, so the
# constraints propagate the clocks through it.
set ::clock_tree_built [expr {$spef ne ""}]
read_sdc $sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Without a SPEF the placement is taken from the DEF onto the linked netlist,
# and the wires are estimated from it with the layout's RC values.
if {$spef ne ""} {
  read_spef $spef
} else {
  read_def -incremental $placement
  source $rc_script
  estimate_parasitics -placement
}
report_parasitic_annotation > ${reports}_parasitics.txt
puts "nets [llength [get_nets *]]"

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------
read_vcd -scope $scope $activity

report_activity_annotation > ${reports}_annotation.txt
report_activity_annotation -report_unannotated > ${reports}_unannotated.txt
report_power > ${reports}_power.txt
report_power -format json > ${reports}_power.json
report_power -instances [get_cells -filter "ref_name == $sram"] > ${reports}_sram.txt
