# ============================================================================
# mbist_power.tcl  Power and IR drop of the memory test window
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

# The routed DEF carries the placement and the supply straps that the grid
# analysis needs. It is written from the same database as the netlist, whose
# instance count the calling script compares with the one printed here.
read_def $layout
puts "instances [llength [get_cells *]]"
puts "nets [llength [get_nets *]]"

set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
report_parasitic_annotation > ${reports}_parasitics.txt

# ----------------------------------------------------------------------------
# Activity of the window
# ----------------------------------------------------------------------------
# The memory test window comes as SAIF and the full-load window as VCD
if {[file extension $activity] eq ".vcd"} {
  read_vcd -scope $scope $activity
} else {
  read_saif -scope $scope $activity
}
report_activity_annotation > ${reports}_annotation.txt

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
set macros [get_cells -filter "ref_name == $sram"]
puts "macros [llength $macros]"
report_power -digits 6 > ${reports}_power.txt
report_power -digits 6 -format json > ${reports}_power.json
report_power -digits 6 -instances $macros > ${reports}_sram.txt

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------
# With a source file, the grid is fed at the listed points on the net's top
# layer alone, and the block's own supply pins are not taken as feeds.
foreach {net volts} [list VDD $supply_volts VSS 0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
}
foreach net {VDD VSS} {
  check_power_grid -net $net
  puts "IR PASS timer $net"
  analyze_power_grid -net $net -vsrc ${sources}_${net}.loc -voltage_file ${reports}_${net}_voltage.csv
}

# The timer weighs each state of an SRAM clock pin by the product of the
# strobes' duties, which undercounts accesses where one net drives two
# strobes. The macros are given the clock energy of the counted states on
# top of the rest of the timer's figure, and the grid is solved again.
if {[dict size $macro_extra] > 0} {
  foreach macro $macros {
    set name [get_full_name $macro]
    set watts [expr {[lindex [sta::instance_power $macro [sta::cmd_scene]] 3] + [dict get $macro_extra $name]}]
    puts "MACRO POWER $name $watts"

    # The grid analysis looks the instance up by its database name, in
    # which the brackets stay escaped.
    set_pdnsim_inst_power -inst [string map {[ \\[ ] \\]} $name] -power $watts
  }
  foreach net {VDD VSS} {
    puts "IR PASS counted $net"
    analyze_power_grid -net $net -vsrc ${sources}_${net}.loc -voltage_file ${reports}_${net}_counted.csv
  }
}

puts "MBIST TIMER DONE"
