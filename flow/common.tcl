# ============================================================================
# common.tcl  Procedures shared by the layout stages
# ============================================================================

file mkdir $results/reports

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc microns_to_dbu {value dbu} {
  return [expr {round($value * $dbu)}]
}

# Manufacturing grid of the kit (5 nm)
proc snap_grid {value dbu} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  return [expr {round($value * $dbu / $grid) * $grid / double($dbu)}]
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  puts "Error: no site $name"
  exit 1
}

# ============================================================================
# Stage start
# ============================================================================

# Object queries are wrapped while the SDC is read, so that a constraint whose
# list matches nothing is recorded in ::sdc_misses and can fail the stage.
proc read_sdc_checked {path} {
  set ::sdc_misses {}
  set origins {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    set origin [namespace origin $command]
    lappend origins $command $origin
    rename $origin ${origin}_unchecked
    rename ::$command {}
    proc ::$command {args} "$origin {*}\$args"
    proc $origin {args} [string map [list COMMAND $command ORIGIN ${origin}_unchecked] {
      set found [ORIGIN {*}$args]
      if {[llength $found] == 0} {
        lappend ::sdc_misses "COMMAND $args"
      }
      return $found
    }]
  }
  read_sdc $path
  foreach {command origin} $origins {
    rename ::$command {}
    rename $origin {}
    rename ${origin}_unchecked $origin
    namespace eval :: [list namespace import -force $origin]
  }
  foreach miss $::sdc_misses {
    puts "Warning: SDC query matches nothing: $miss"
  }
}

proc load_stage {odb} {
  global lef_files lib_files sdc_func rc_script thread_count
  foreach lef $lef_files {
    read_lef $lef
  }
  foreach lib $lib_files {
    read_liberty $lib
  }
  read_db $odb
  read_sdc_checked $sdc_func
  source $rc_script
  set_thread_count $thread_count
}

# Slow and fast corners together, for the repairs after the clock tree
proc load_stage_corners {odb} {
  global lef_files lib_files fast_lib_files sdc_func rc_script thread_count
  foreach lef $lef_files {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $lib_files {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_lib_files {
    read_liberty -corner fast $lib
  }
  read_db $odb
  set ::clock_tree_built 1
  read_sdc_checked $sdc_func
  source $rc_script
  set_thread_count $thread_count
}

# Stage hooks: tool-specific steps live in tools/hooks and are optional
proc stage_hook {name} {
  set path tools/hooks/$name.tcl
  if {[file exists $path]} {
    uplevel #0 [list source $path]
  }
}

# Worst slack of each corner and check, appended to a stage report
proc report_corners {path} {
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set channel [open $path a]
      puts $channel "$corner $check"
      close $channel
      report_checks -path_delay $delay -corner $corner -format slack_only -digits 3 >> $path
    }
  }
  report_tns -max -digits 3 >> $path
  report_tns -min -digits 3 >> $path
}

# ============================================================================
# Corner parasitics
# ============================================================================

# The kit's reference rules hold one nominal model, so each corner takes the
# nominal extraction with its capacitance scaled by the spread that sign-off
# applies.
proc write_corner_spefs {nominal slow fast} {
  set text [read_file $nominal]
  foreach {path scale} [list $slow 1.12 $fast 0.88] {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      puts "Error: no C_UNIT line in $nominal"
      exit 1
    }
    set channel [open $path w]
    puts -nonewline $channel $scaled
    close $channel
  }
}

# ============================================================================
# SRAMs by lane
# ============================================================================

# The lane index is the first number after "lane" in the hierarchical name,
# and the lane's cells share the path up to the end of that name component.
proc lane_match {name} {
  if {![regexp -indices {lane[^0-9./]*([0-9]+)} $name whole digits]} {
    return {}
  }
  set lane [string range $name {*}$digits]
  set end [lindex $digits 1]
  set rest [string range $name [expr {$end + 1}] end]
  if {![regexp -indices {[./]} $rest separator]} {
    return {}
  }
  set prefix [string range $name 0 [expr {$end + 1 + [lindex $separator 0]}]]
  return [list [scan $lane %d] $prefix]
}

proc lane_prefix {name} {
  return [lindex [lane_match $name] 1]
}

proc sram_instances {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set match [lane_match [$inst getName]]
    if {$match eq ""} {
      puts "Error: no lane index in SRAM instance [$inst getName]"
      exit 1
    }
    set lane [lindex $match 0]
    if {[dict exists $found $lane]} {
      puts "Error: lane $lane has two SRAMs, [dict get $found $lane] and [$inst getName]"
      exit 1
    }
    dict set found $lane [$inst getName]
  }
  set ordered {}
  foreach lane [lsort -integer [dict keys $found]] {
    lappend ordered $lane [dict get $found $lane]
  }
  return $ordered
}

# Registers and macros bound the logic cones, told apart by the kit's names
proc is_sequential {master} {
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [$master getName]]
}

# Cells whose names carry a lane's prefix, and the combinational cells that
# feed only that lane's registers and SRAM. Synthesis names most gates by
# number, so the cones are found from the wiring.
proc lane_members {block prefixes} {
  set owner [dict create]
  set frontier {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set lane 0
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        dict set owner $name $lane
        lappend frontier $inst
        break
      }
      incr lane
    }
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      set lane [dict get $owner [$inst getName]]
      if {$lane < 0} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          if {[is_sequential [$source getMaster]]} {
            continue
          }
          set source_name [$source getName]
          if {![dict exists $owner $source_name]} {
            dict set owner $source_name $lane
            lappend next $source
          } elseif {[dict get $owner $source_name] != $lane && [dict get $owner $source_name] >= 0} {
            dict set owner $source_name -1
          }
        }
      }
    }
    set frontier $next
  }
  return $owner
}

# Buffers, tie cells and rebuilt gates that repair adds join no group.
# The bands end with placement. Later repairs add buffers beside the SRAM
# pins and inside the bands, which the legalizer refuses to cells outside
# a band's group.
proc release_bands {block} {
  set released 0
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
      incr released
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  puts "Lane bands released $released cells"
}

# Legalization would push one that lies in a lane band, or over an SRAM or
# its halo, out to the nearest free row, which can be hundreds of microns
# from its loads. Such a cell joins the group of most of the grouped cells
# and SRAMs it is wired to, and a cell in a band that is wired to none joins
# that band. Cells in the free rows stay as they are.
proc adopt_band_cells {block {max_pins 24}} {
  set bands {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  set keepouts {}
  foreach inst [$block getInsts] {
    set halo [$inst getHalo]
    if {![[$inst getMaster] isBlock] || $halo eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }

  set adopted 0
  set stranded 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set home NULL
    foreach band $bands {
      lassign $band x1 y1 x2 y2 group
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set home $group
        break
      }
    }
    set blocked 0
    foreach keepout $keepouts {
      lassign $keepout x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set blocked 1
        break
      }
    }
    if {$home eq "NULL" && !$blocked} {
      continue
    }

    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $max_pins} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set group [$other_inst getGroup]
        if {$group ne "NULL"} {
          dict incr votes [$group getName]
        } elseif {[[$other_inst getMaster] isBlock] && [lane_match [$other_inst getName]] ne ""} {
          dict incr votes "lane_band_[lindex [lane_match [$other_inst getName]] 0]"
        }
      }
    }
    set choice $home
    set best 0
    dict for {name count} $votes {
      if {$count > $best} {
        set best $count
        set choice [$block findGroup $name]
      }
    }
    if {$choice eq "NULL"} {
      continue
    }
    $choice addInst $inst
    incr adopted
    if {$home eq "NULL"} {
      incr stranded
    }
  }
  puts "Lane bands took in $adopted new cells, $stranded of them from over an SRAM or its halo"
}

# ============================================================================
# Ports
# ============================================================================

# Bits of each bus in ascending order, buses in the order given
proc expand_ports {block names} {
  set bits {}
  foreach name $names {
    set scalar [$block findBTerm $name]
    if {$scalar ne "NULL"} {
      lappend bits $name
      continue
    }
    set indexed {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^${name}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] whole index]} {
        lappend indexed [list $index [$bterm getName]]
      }
    }
    if {[llength $indexed] == 0} {
      puts "Error: no port $name"
      exit 1
    }
    foreach entry [lsort -integer -index 0 $indexed] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}
