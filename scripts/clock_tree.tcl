# ============================================================================
# clock_tree.tcl  Clock-tree figures of a placed database
# ============================================================================

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_tree: $name is not set"
    exit 2
  }
  return $::env($name)
}

set report [open [setting CLOCK_TREE_REPORT] w]

proc say {text} {
  puts $text
  puts $::report $text
}

proc finish {status} {
  close $::report
  exit $status
}

# ============================================================================
# Design
# ============================================================================

foreach lef [setting CLOCK_TREE_LEFS] {
  read_lef $lef
}
foreach lib [setting CLOCK_TREE_LIBS] {
  read_liberty $lib
}
read_def [setting CLOCK_TREE_DEF]
set_thread_count [setting CLOCK_TREE_THREADS]

set ::clock_tree_built 1
read_sdc [setting CLOCK_TREE_SDC]

if {[info exists ::env(CLOCK_TREE_SPEF)] && $::env(CLOCK_TREE_SPEF) ne ""} {
  read_spef $::env(CLOCK_TREE_SPEF)
  set parasitics "SPEF [file tail $::env(CLOCK_TREE_SPEF)]"
} else {
  source [setting CLOCK_TREE_RC]
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ============================================================================
# Tree walk
# ============================================================================

# The clock is followed forward through buffers, inverters and clock gates.
# Every register and SRAM clock pin reached is a sink, kept with its
# inversions, buffer levels and whether a gate lies on its path. Other pins
# that the clock reaches are kept apart.
proc walk_clock {port} {
  set sinks {}
  set others {}
  set buffers [dict create]
  set gates [dict create]
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set net ""
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    set net [get_nets -quiet [[$bterm getNet] getName]]
  }
  if {$net eq ""} {
    return [list $sinks $others $buffers $gates]
  }
  set pending [list [list $net 0 0 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inversions depth gated
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set inverter [get_property $cell is_inverter]
      if {[get_property $cell is_buffer] || $inverter} {
        dict set buffers [get_full_name $cell] 1
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $out]
          if {$next ne ""} {
            lappend pending [list $next [expr {$inversions + $inverter}] [expr {$depth + 1}] $gated]
          }
        }
      } elseif {[get_property $cell is_clock_gate]} {
        dict set gates [get_full_name $cell] 1
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $out]
          if {$next ne ""} {
            lappend pending [list $next $inversions $depth 1]
          }
        }
      } elseif {[get_property $pin is_register_clock]} {
        lappend sinks [list $pin [expr {$inversions % 2}] $depth $gated [get_property $cell is_memory]]
      } else {
        lappend others $pin
      }
    }
  }
  return [list $sinks $others $buffers $gates]
}

proc spread {values} {
  if {[llength $values] == 0} {
    return {}
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $high $mean [expr {$high - $low}]]
}

# ============================================================================
# Figures by clock
# ============================================================================

say "clock_tree: [file tail [setting CLOCK_TREE_DEF]], slow corner, late arrivals with the SDC's derates, parasitics $parasitics"
say ""
say [format "%-10s %6s %6s %8s %6s %9s %9s %9s %9s %9s %7s" \
  clock sinks srams buffers gates "delay min" max mean skew "SRAM skew" gated]

set failures {}
set depths [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    lappend failures "$clock_name has [llength $sources] sources"
    continue
  }
  lassign [walk_clock [lindex $sources 0]] sinks others buffers gates

  set delays {}
  set sram_delays {}
  set unbuffered 0
  set unclocked 0
  set gated 0
  set least_depth -1
  set most_depth 0
  foreach sink $sinks {
    lassign $sink pin inverted depth behind_gate memory
    set edge [expr {$inverted ? "fall" : "rise"}]
    set arrival [get_property $pin arrival_max_$edge]
    if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
      incr unclocked
      continue
    }
    lappend delays $arrival
    if {$memory} {
      lappend sram_delays $arrival
    }
    if {$depth == 0} {
      incr unbuffered
    }
    if {$least_depth < 0 || $depth < $least_depth} {
      set least_depth $depth
    }
    set most_depth [expr {max($most_depth, $depth)}]
    incr gated $behind_gate
  }

  set count [llength $sinks]
  set sram_count [llength $sram_delays]
  set all [spread $delays]
  set srams [spread $sram_delays]
  set share [expr {$count ? 100.0 * $gated / $count : 0.0}]
  dict set depths $clock_name [list $least_depth $most_depth]

  set tree 0
  if {$count == 0} {
    lappend failures "$clock_name reaches no sink"
  } elseif {[dict size $buffers] == 0} {
    lappend failures "$clock_name has no tree: not one buffer between the port and its $count sinks"
  } elseif {$unbuffered > 0} {
    lappend failures "$clock_name drives $unbuffered of its $count sinks with no buffer on the way"
  } elseif {[llength $all] > 0 && [lindex $all 1] <= 0.0} {
    lappend failures "$clock_name has no insertion delay: the clock is ideal"
  } else {
    set tree 1
  }

  # Delays of a clock without a tree are left out, because they would be
  # those of one long net.
  if {!$tree || [llength $all] == 0} {
    say [format "%-10s %6d %6d %8d %6d %9s %9s %9s %9s %9s %6.1f%%" \
      $clock_name $count $sram_count [dict size $buffers] [dict size $gates] - - - - - $share]
  } else {
    lassign $all low high mean skew
    set sram_skew [expr {[llength $srams] ? [format %.3f [lindex $srams 3]] : "-"}]
    say [format "%-10s %6d %6d %8d %6d %9.3f %9.3f %9.3f %9.3f %9s %6.1f%%" \
      $clock_name $count $sram_count [dict size $buffers] [dict size $gates] $low $high $mean $skew $sram_skew $share]
  }
  if {$unclocked > 0} {
    lappend failures "$clock_name has no arrival at $unclocked sinks"
  }
  if {[llength $others] > 0} {
    say "clock_tree: $clock_name also reaches [llength $others] pins that are not clock pins, such as [get_full_name [lindex $others 0]]"
  }
}

say ""
dict for {clock_name range} $depths {
  say "clock_tree: $clock_name buffer levels from [lindex $range 0] to [lindex $range 1]"
}
say "clock_tree: delays and skews in ns; sinks are register and SRAM clock pins"

foreach failure $failures {
  say "clock_tree: $failure"
}
if {[llength $failures] > 0} {
  say "clock_tree: FAIL"
  finish 1
}
say "clock_tree: PASS"
finish 0
