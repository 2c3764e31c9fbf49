# ============================================================================
# checks.tcl  Placement checks that stop the flow
# ============================================================================

# Each check prints what it found and returns the number of faults.

# ============================================================================
# Constraints
# ============================================================================

proc check_sdc_matches {} {
  foreach miss $::sdc_misses {
    puts "Error: SDC query matches nothing: $miss"
  }
  return [llength $::sdc_misses]
}

proc check_unconstrained {report} {
  check_setup -verbose -unconstrained_endpoints > $report
  set faults 0
  foreach line [split [read_file $report] "\n"] {
    if {[string trim $line] ne ""} {
      incr faults
    }
  }
  if {$faults > 0} {
    puts "Error: unconstrained endpoints, see $report:"
    puts [join [lrange [split [read_file $report] "\n"] 0 19] "\n"]
  }
  return $faults
}

# ============================================================================
# Macros
# ============================================================================

proc check_macros {block} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults 0
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED COVER}} {
      puts "Error: macro $name is not fixed ($status)"
      incr faults
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      puts "Error: macro $name at ([$box xMin], [$box yMin]) is off the $grid-unit grid"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "Error: macro $name lies outside the core"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        puts "Error: macros $name and $other overlap"
        incr faults
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] == 0} {
    puts "Error: no macro found"
    incr faults
  }
  return $faults
}

# ============================================================================
# Supplies
# ============================================================================

# Before legalization the cells are off their rails, so the grid is then
# checked as at the floorplan (grid_options -floorplanning).
proc check_supply_pins {block {grid_options {}}} {
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
        if {$faults < 20} {
          puts "Error: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr faults
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
      puts "Error: power grid check of $net failed: $message"
      incr faults
    }
  }
  return $faults
}
