# ============================================================================
# scan_insert.tcl  Swap every flop for its scan twin
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

load_stage $results/2_pdn.odb

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# ============================================================================
# Swap
# ============================================================================

# A master cannot be swapped for one with more pins, so each flop is made
# anew under its old name and takes over the old one's nets. The scan data
# pin loops back to the flop's own output until the chains are stitched,
# which keeps every pin driven and timed through placement.
set swapped [dict create]
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_df} $master_name]} {
    continue
  }
  set scan_name "sg13g2_s[string range $master_name 7 end]"
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    lappend missing "[$inst getName] ($master_name)"
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  $inst rename "${name}_unscanned"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  odb::dbInst_destroy $inst

  set q_net [[$scan_inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "${name}_scan_q"]
    [$scan_inst findITerm Q] connect $q_net
  }
  [$scan_inst findITerm SCD] connect $q_net
  [$scan_inst findITerm SCE] connect $scan_enable

  dict incr swapped "$master_name -> $scan_name"
}

if {[llength $missing] > 0} {
  puts "Error: [llength $missing] flops have no scan twin in the library:"
  foreach entry [lrange $missing 0 19] {
    puts "  $entry"
  }
  exit 1
}

global_connect

# ============================================================================
# Figures
# ============================================================================

set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report [open $results/reports/scan_insert.rpt w]
dict for {swap count} $swapped {
  puts $report [format "%-44s %6d" $swap $count]
}
puts $report [format "%-44s %12.1f um2" "standard cell area" $cell_area]
puts $report [format "%-44s %12.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report
puts [read_file $results/reports/scan_insert.rpt]

write_db $results/3_scan.odb
