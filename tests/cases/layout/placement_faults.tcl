# ============================================================================
# placement_faults.tcl  Damaged placements that the placement checks must stop
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/checks.tcl

load_stage $results/4_gplace.odb

set block   [ord::get_db_block]
set report  $results/reports/unconstrained_fault.rpt
set passed  0
set failed  0

proc expect {name count wanted} {
  global passed failed
  if {($wanted eq "clean" && $count == 0) || ($wanted eq "fault" && $count > 0)} {
    puts "PASS  $name: $count"
    incr passed
  } else {
    puts "FAIL  $name: $count, expected $wanted"
    incr failed
  }
}

proc all_checks {} {
  global block report
  return [expr {[check_sdc_matches] + [check_unconstrained $report] +
                [check_macros $block] + [check_supply_pins $block -floorplanning]}]
}

expect "undamaged placement" [all_checks] clean

# ============================================================================
# Constraints
# ============================================================================

read_sdc_checked tests/cases/layout/unmatched.sdc
expect "exception matching nothing" [check_sdc_matches] fault
read_sdc_checked $sdc_func

set port [get_ports tx0_valid]
unset_output_delay -clock clk $port
expect "output without a delay" [check_unconstrained $report] fault
read_sdc_checked $sdc_func
expect "constraints read again" [check_unconstrained $report] clean

# ============================================================================
# Macros
# ============================================================================

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set sram  [lindex $srams 0]
set other [lindex $srams 1]
set home  [$sram getLocation]

proc move_sram {inst location} {
  $inst setPlacementStatus PLACED
  $inst setLocation {*}$location
  $inst setPlacementStatus LOCKED
}

move_sram $sram [list [expr {[lindex $home 0] + 1}] [lindex $home 1]]
expect "SRAM off the manufacturing grid" [check_macros $block] fault

move_sram $sram [$other getLocation]
expect "SRAMs on top of each other" [check_macros $block] fault

move_sram $sram [list [expr {[lindex $home 0] - 20000}] [lindex $home 1]]
expect "SRAM out of the core" [check_macros $block] fault

move_sram $sram $home
$sram setPlacementStatus PLACED
expect "SRAM left movable" [check_macros $block] fault
$sram setPlacementStatus LOCKED
expect "SRAM back home" [check_macros $block] clean

# ============================================================================
# Supplies
# ============================================================================

set cell [lindex [get_cells -filter "ref_name == sg13g2_sdfrbpq_1"] 0]
set supply [[$block findInst [get_full_name $cell]] findITerm VDD]
set supply_net [$supply getNet]
$supply disconnect
expect "flop without VDD" [check_supply_pins $block -floorplanning] fault
$supply connect $supply_net
expect "supplies joined again" [check_supply_pins $block -floorplanning] clean

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
