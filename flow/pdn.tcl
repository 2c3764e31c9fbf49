# ============================================================================
# pdn.tcl  Supply nets, core grid and SRAM grids
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

load_stage $results/1_floorplan.odb

# ============================================================================
# Global connections
# ============================================================================

# VDDARRAY! of the SRAMs joins VDD, as no second supply is brought in
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# TopMetal1 straps are the block's supply pins, and TopMetal2 is left to
# the level above. The rails reach TopMetal1 by stacked vias, kept to a few
# columns so that the stacks close few vertical tracks on Metal2 and Metal4.
# Metal5 straps run over the SRAMs only: one over the rows lies parallel to
# a rail, and the grid builder then either lands it on the rail with a via
# bar the length of the row, which closes every vertical track it crosses,
# or reports the rails between straps as open.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER

add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset $strap_tm1_offset

add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

# ============================================================================
# SRAM grids
# ============================================================================

# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 in columns over their
# full height. Metal5 straps cross them and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -starts_with POWER \
  -halo [list $macro_halo_x $macro_halo_y]

add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch -offset $sram_m5_offset

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ============================================================================
# Checks
# ============================================================================

set failed 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $results/reports/pdn_$net.rpt} message]} {
    puts "Error: power grid check of $net failed: $message"
    set failed 1
  }
}

write_db $results/2_pdn.odb

if {$failed} {
  exit 1
}
