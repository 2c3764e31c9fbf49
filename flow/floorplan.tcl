# ============================================================================
# floorplan.tcl  Outline, SRAM columns, lane bands, pins and tracks
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_sdc_checked $sdc_func

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================

set cell_area  0.0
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

# The core fills the frozen die but for a margin of whole rows and sites, and
# the margin left over in x is split between west and east on the site grid.
set site_obj    [find_site $site]
set site_width  [expr {double([$site_obj getWidth]) / $dbu}]
set row_height  [expr {double([$site_obj getHeight]) / $dbu}]
set rows        [expr {int(round(($die_height - 2.0 * $core_margin_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set core_width  [expr {$core_sites * $site_width}]
set margin_x    [expr {floor(($die_width - $core_width) / 2.0 / $site_width) * $site_width}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $core_margin_y [expr {$margin_x + $core_width}] [expr {$core_margin_y + $core_height}]] \
  -site      $site

set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]

# ============================================================================
# Tracks
# ============================================================================

# The kit's own pitches miss the cells' pin grid on the lower layers
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
foreach layer {TopMetal1 TopMetal2} {
  make_tracks $layer
}

# ============================================================================
# SRAM columns
# ============================================================================

# West column holds the first half of the lanes from the bottom tier up, the
# east column the rest from the top tier down, so the chain ends next to the
# combiner in the south-east. An odd lane count leaves the east column one
# tier short. Tier 0 is the top one, flush with the core.
set srams [sram_instances $block $sram_master]
if {[llength $srams] != 2 * $lanes} {
  puts "Error: found [expr {[llength $srams] / 2}] instances of $sram_master, expected $lanes"
  exit 1
}

set sram_master_obj [[ord::get_db] findMaster $sram_master]
set sram_width  [expr {double([$sram_master_obj getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_obj getHeight]) / $dbu}]
set tier_pitch  [expr {$sram_height + 2.0 * $macro_halo_y + $lane_band_height}]
set tiers       [expr {($lanes + 1) / 2}]

set lane_bands [dict create]
foreach {lane name} $srams {
  if {$lane < $tiers} {
    set side west
    set tier [expr {$tiers - 1 - $lane}]
    set x $core_llx
  } else {
    set side east
    set tier [expr {$lane - $tiers}]
    set x [expr {$core_urx - $sram_width}]
  }
  set y [expr {$core_ury - $sram_height - $tier * $tier_pitch}]
  set x [snap_grid $x $dbu]
  set y [snap_grid $y $dbu]
  place_macro -macro_name $name -location [list $x $y] -orientation $sram_orientation -exact

  set inst [$block findInst $name]
  odb::dbBox_create $inst \
    [microns_to_dbu $macro_halo_x $dbu] [microns_to_dbu $macro_halo_y $dbu] \
    [microns_to_dbu $macro_halo_x $dbu] [microns_to_dbu $macro_halo_y $dbu]

  set band_top    [expr {$y - $macro_halo_y}]
  set band_bottom [expr {$band_top - $lane_band_height}]
  if {$side eq "west"} {
    set band [list $core_llx $band_bottom [expr {$x + $sram_width + $lane_band_reach}] $band_top]
  } else {
    set band [list [expr {$x - $lane_band_reach}] $band_bottom $core_urx $band_top]
  }
  dict set lane_bands $lane [list $name $side $tier $x $y $band]
}

cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ============================================================================
# Lane bands
# ============================================================================

# Each lane's cells are held to the band under its SRAM, reaching toward the
# centre. Other cells may enter a band, so that buffers added by repair stay
# beside the SRAM pins they drive.
set prefixes {}
dict for {lane entry} $lane_bands {
  lappend prefixes [lane_prefix [lindex $entry 0]]
}
set owner [lane_members $block $prefixes]

dict for {lane entry} $lane_bands {
  lassign $entry name side tier x y band
  set region [odb::dbRegion_create $block lane_band_$lane]
  $region setRegionType INCLUSIVE
  lassign $band x1 y1 x2 y2
  odb::dbBox_create $region \
    [microns_to_dbu $x1 $dbu] [microns_to_dbu $y1 $dbu] \
    [microns_to_dbu $x2 $dbu] [microns_to_dbu $y2 $dbu]
  set group [odb::dbGroup_create $region lane_band_$lane]
  set members 0
  set member_area 0.0
  dict for {member member_lane} $owner {
    if {$member_lane != $lane} {
      continue
    }
    set inst [$block findInst $member]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    $group addInst $inst
    incr members
    set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set band_area [expr {($x2 - $x1) * ($y2 - $y1)}]
  dict set lane_bands $lane [list $name $side $tier $x $y $band $members $member_area $band_area]
}

# ============================================================================
# Pins
# ============================================================================

# South pins are spread evenly over the edge. Ring and scan pins sit on the
# west and east edges below the SRAM columns, at a fixed pitch from the south.
set south_bits [expand_ports $block $pins_south]
set count [llength $south_bits]
set span  [expr {$die_width - 2.0 * $pin_corner_keepout}]
set pitch [expr {floor($span / ($count - 1) / $track_pitch_x) * $track_pitch_x}]
set start [expr {round(($die_width - $pitch * ($count - 1)) / 2.0 / $track_pitch_x) * $track_pitch_x}]
set index 0
foreach bit $south_bits {
  set x [expr {$start + $index * $pitch}]
  place_pin -pin_name $bit -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
  incr index
}

foreach {side ports x} [list west $pins_west 0 east $pins_east $die_width] {
  set index 0
  foreach bit [expand_ports $block $ports] {
    set y [expr {$core_lly + $pin_corner_keepout + $index * $pin_side_pitch}]
    set y [expr {round($y / $track_pitch_y) * $track_pitch_y}]
    place_pin -pin_name $bit -layer $pin_layer_horizontal -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# ============================================================================
# Figures
# ============================================================================

set report [open $results/reports/floorplan.rpt w]
puts $report [format "%-24s %12.2f x %.2f um" "die" $die_width $die_height]
puts $report [format "%-24s %12.2f x %.2f um at (%.2f, %.2f)" "core" \
  [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}] $core_llx $core_lly]
puts $report [format "%-24s %12.1f um2" "core area" $core_area]
puts $report [format "%-24s %12.1f um2" "standard cell area" $cell_area]
puts $report [format "%-24s %12.1f um2" "macro area" $macro_area]
puts $report [format "%-24s %12.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-24s %12.2f um" "tier pitch" $tier_pitch]
puts $report ""
puts $report [format "%-5s %-5s %-4s %10s %10s %7s %10s %10s %8s  %s" \
  lane side tier x y cells cell_um2 band_um2 density instance]
dict for {lane entry} $lane_bands {
  lassign $entry name side tier x y band members member_area band_area
  puts $report [format "%-5d %-5s %-4d %10.3f %10.3f %7d %10.0f %10.0f %7.1f%%  %s" \
    $lane $side $tier $x $y $members $member_area $band_area [expr {100.0 * $member_area / $band_area}] $name]
}
close $report
puts [read_file $results/reports/floorplan.rpt]

write_db  $results/1_floorplan.odb
write_def $results/1_floorplan.def
