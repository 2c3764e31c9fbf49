# ============================================================================
# spares.tcl  Spare cell groups for metal-only fixes
# ============================================================================

# Sourced by the detailed placement stage after repair and legalization,
# with $block loaded. The scan chains are stitched by then, so the spare
# flops join no chain.

# ----------------------------------------------------------------------------
# Group contents and spread
# ----------------------------------------------------------------------------
set spare_kinds {
  inv   sg13g2_inv_1      2
  inv4  sg13g2_inv_4      1
  nand2 sg13g2_nand2_1    2
  nor2  sg13g2_nor2_1     2
  aoi21 sg13g2_a21oi_1    1
  oai21 sg13g2_o21ai_1    1
  mux2  sg13g2_mux2_1     1
  buf   sg13g2_buf_2      1
  buf8  sg13g2_buf_8      1
  flop  sg13g2_sdfrbpq_1  1
}
set spare_tie_master  sg13g2_tielo
set spare_tie_fanout  8
set spares_per_band   3
set spares_south      10

set spare_core [$block getCoreArea]
set spare_row  [[find_site $site] getHeight]
set spare_site [[find_site $site] getWidth]

# ----------------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------------
# Each lane band takes its groups spread along its bottom row. The periphery
# band runs the width of the core below the lowest lane band, and its groups
# lie along its middle.
set bands [dict create]
foreach region [$block getRegions] {
  if {[regexp {^lane_band_([0-9]+)$} [$region getName] whole lane]} {
    dict set bands $lane $region
  }
}
if {[dict size $bands] == 0} {
  puts "Error: no lane band regions to hold spares"
  exit 1
}

set spare_sites {}
set lowest_band [$spare_core yMax]
foreach lane [lsort -integer [dict keys $bands]] {
  set region [dict get $bands $lane]
  set box   [lindex [$region getBoundaries] 0]
  set group [lindex [$region getGroups] 0]
  set lowest_band [expr {min($lowest_band, [$box yMin])}]
  for {set index 0} {$index < $spares_per_band} {incr index} {
    set x [expr {[$box xMin] + ($index + 0.5) * [$box dx] / $spares_per_band}]
    set y [expr {[$box yMin] + $spare_row}]
    lappend spare_sites "lane$lane[format %c [expr {97 + $index}]]" $x $y $group
  }
}
for {set index 0} {$index < $spares_south} {incr index} {
  set x [expr {[$spare_core xMin] + ($index + 0.5) * [$spare_core dx] / $spares_south}]
  set y [expr {([$spare_core yMin] + $lowest_band) / 2}]
  lappend spare_sites "south$index" $x $y NULL
}

# ----------------------------------------------------------------------------
# Creation
# ----------------------------------------------------------------------------
# Gates, ties and tie nets are dont_touch, so that no repair resizes,
# buffers or removes them. The flop stays free, because a dont_touch flop
# stops the tree builder.
proc spare_place {inst x y group} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $inst
  }
}

set db [ord::get_db]
set spare_count [dict create]
set held {}
foreach {name x y group} $spare_sites {
  set y [expr {[$spare_core yMin] + int(($y - [$spare_core yMin]) / $spare_row) * $spare_row}]
  set x [expr {[$spare_core xMin] + int(($x - [$spare_core xMin]) / $spare_site) * $spare_site}]

  set pins {}
  foreach {kind master_name copies} $spare_kinds {
    set master [$db findMaster $master_name]
    for {set copy 0} {$copy < $copies} {incr copy} {
      set inst [odb::dbInst_create $block $master "spare_${name}_${kind}_$copy"]
      spare_place $inst $x $y $group
      set x [expr {$x + [$master getWidth]}]
      if {$kind ne "flop"} {
        lappend held $inst
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pins $iterm
        }
      }
      dict incr spare_count $master_name
    }
  }

  # Ties of the group, each within the Liberty fanout limit
  set tie_master [$db findMaster $spare_tie_master]
  set ties [expr {([llength $pins] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  for {set tie 0} {$tie < $ties} {incr tie} {
    set inst [odb::dbInst_create $block $tie_master "spare_${name}_tie_$tie"]
    spare_place $inst $x $y $group
    set x [expr {$x + [$tie_master getWidth]}]
    set net [odb::dbNet_create $block "spare_${name}_low_$tie"]
    [$inst findITerm L_LO] connect $net
    foreach iterm [lrange $pins [expr {$tie * $spare_tie_fanout}] [expr {($tie + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend held $inst $net
    dict incr spare_count $spare_tie_master
  }
}

# Wiring is refused on a dont_touch cell, so the flag is set last.
foreach object $held {
  $object setDoNotTouch 1
}

set spare_report [open $results/reports/spares.rpt w]
puts $spare_report [format "%-20s %6d" groups [expr {[llength $spare_sites] / 4}]]
dict for {master_name count} $spare_count {
  puts $spare_report [format "%-20s %6d" $master_name $count]
}
close $spare_report
puts [read_file $results/reports/spares.rpt]
