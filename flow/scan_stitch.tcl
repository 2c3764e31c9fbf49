# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

load_stage $results/4_gplace.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Tracing
# ============================================================================

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Port behind a clock or enable pin, through buffers, inverters and clock
# gates, with the number of inversions on the way.
proc clock_root {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set port [input_port $net]
    if {$port ne ""} {
      return [list $port [expr {$inversions % 2}]]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set iterm [$inst findITerm CLK]
      continue
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return {}
    }
    if {[regexp {^sg13g2_inv} $master]} {
      incr inversions
    }
    set iterm [lindex $inputs 0]
  }
  return {}
}

# Source of a data pin through buffers and inverters
proc data_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [lindex [signal_inputs $inst] 0]
  }
  return NULL
}

# ============================================================================
# Flops by clock
# ============================================================================

set flops [dict create]
set unknown {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    lappend unknown [$inst getName]
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend flops [lindex $root 0] [list $inst $x $y [lindex $root 1]]
}
if {[llength $unknown] > 0} {
  puts "Error: [llength $unknown] flops have no traceable clock port, such as [lrange $unknown 0 4]"
  exit 1
}
foreach clock [dict keys $flops] {
  if {$clock ne $scan_core_clock && $clock ne $scan_ring_clock} {
    puts "Error: [llength [dict get $flops $clock]] flops are clocked from $clock"
    exit 1
  }
}

# A chain must not end on the first stage of a synchronizer, whose data comes
# from the other clock domain or from a constant. Nor should it end on a flop
# that already drives an output port.
set clock_of [dict create]
dict for {clock entries} $flops {
  foreach entry $entries {
    dict set clock_of [[lindex $entry 0] getName] $clock
  }
}
proc poor_chain_end {inst clock} {
  global clock_of
  foreach bterm [[[$inst findITerm Q] getNet] getBTerms] {
    return 1
  }
  set source [data_source [$inst findITerm D]]
  if {$source eq "NULL"} {
    return 1
  }
  set name [$source getName]
  if {[regexp {^sg13g2_tie} [[$source getMaster] getName]]} {
    return 1
  }
  if {[dict exists $clock_of $name] && [dict get $clock_of $name] ne $clock} {
    return 1
  }
  return 0
}

# ============================================================================
# Ordering
# ============================================================================

# Flops of one clock are cut into slabs of equal count from west to east.
# Each chain climbs the west half of its slab in serpentine strips and comes
# back down the east half, so both of its ends lie at the south, near the
# scan pins. Falling-edge flops go last in a chain.
proc serpentine {entries strip ascending} {
  set strips [dict create]
  foreach entry $entries {
    dict lappend strips [expr {int(floor([lindex $entry 2] / $strip))}] $entry
  }
  set order {}
  set keys [lsort -integer [dict keys $strips]]
  if {!$ascending} {
    set keys [lreverse $keys]
  }
  set flip 0
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $strips $key]]
    if {$flip} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set flip [expr {!$flip}]
  }
  return $order
}

proc order_chain {entries strip} {
  set by_x [lsort -real -index 1 $entries]
  set half [expr {[llength $by_x] / 2}]
  set order [serpentine [lrange $by_x 0 [expr {$half - 1}]] $strip 1]
  lappend order {*}[serpentine [lrange $by_x $half end] $strip 0]
  set rising {}
  set falling {}
  foreach entry $order {
    if {[lindex $entry 3]} {
      lappend falling $entry
    } else {
      lappend rising $entry
    }
  }
  return [concat $rising $falling]
}

proc split_slabs {entries count} {
  set by_x [lsort -real -index 1 $entries]
  set total [llength $by_x]
  set slabs {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    lappend slabs [lrange $by_x $first $last]
  }
  return $slabs
}

set chains {}
foreach slab [split_slabs [dict get $flops $scan_core_clock] $scan_chains_core] {
  lappend chains [list $scan_core_clock [order_chain $slab $scan_strip_height]]
}
if {[dict exists $flops $scan_ring_clock]} {
  lappend chains [list $scan_ring_clock [order_chain [dict get $flops $scan_ring_clock] $scan_strip_height]]
}
if {[llength $chains] != $scan_chains_core + 1} {
  puts "Error: [llength $chains] chains formed, expected [expr {$scan_chains_core + 1}]"
  exit 1
}

# ============================================================================
# Stitching
# ============================================================================

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    puts "Error: no port $name"
    exit 1
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties each scan output low. The port is taken off that net, and the
# tie and any buffers left without a load are removed.
proc release_output {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [net_driver $net]
    odb::dbNet_destroy $net
    set net NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set inputs [signal_inputs $inst]
      if {[regexp {^sg13g2_(buf|tie)} [[$inst getMaster] getName]]} {
        if {[llength $inputs] == 1} {
          set net [[lindex $inputs 0] getNet]
        }
        odb::dbInst_destroy $inst
      }
    }
  }
}

set report [open $results/reports/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s  %-40s %s" chain clock flops first last]

set chain_index 0
foreach chain $chains {
  lassign $chain clock entries
  set insts {}
  foreach entry $entries {
    lappend insts [lindex $entry 0]
  }

  set end [expr {[llength $insts] - 1}]
  set tail $end
  while {$tail >= 0 && [poor_chain_end [lindex $insts $tail] $clock]} {
    incr tail -1
  }
  if {$tail < 0} {
    puts "Error: chain $chain_index has no flop that may end it"
    exit 1
  }
  if {$tail != $end} {
    set moved [lindex $insts $tail]
    set insts [lreplace $insts $tail $tail]
    lappend insts $moved
  }

  set previous [port_net $block "scan_in\[$chain_index\]"]
  foreach inst $insts {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  set out [$block findBTerm "scan_out\[$chain_index\]"]
  if {$out eq "NULL"} {
    puts "Error: no port scan_out\[$chain_index\]"
    exit 1
  }
  release_output $block $out
  $out connect $previous

  puts $report [format "%-6d %-9s %6d  %-40s %s" $chain_index $clock [llength $insts] \
    [[lindex $insts 0] getName] [[lindex $insts end] getName]]
  incr chain_index
}
close $report
puts [read_file $results/reports/scan_chains.rpt]

# ============================================================================
# Scan enable
# ============================================================================

# Placement may already have buffered scan_en, so each SCE pin is traced back
# through buffers to the port.
set stray 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    continue
  }
  if {[lindex [clock_root [$inst findITerm SCE]] 0] ne "scan_en"} {
    incr stray
  }
}
if {$stray > 0} {
  puts "Error: $stray scan flops have their SCE pin off scan_en"
  exit 1
}

write_db $results/5_stitch.odb
