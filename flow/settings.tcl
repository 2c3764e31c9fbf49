# ============================================================================
# settings.tcl  Layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and views
# ----------------------------------------------------------------------------
set design         kadina_cap
set results        [expr {[info exists ::env(LAYOUT_DIR)]    ? $::env(LAYOUT_DIR)    : "build/kadina_cap"}]
set netlist        [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "$results/synth.v"}]
set sdc_func       [expr {[info exists ::env(SDC_FUNC)]      ? $::env(SDC_FUNC)      : "constraints/kadina_cap_func.sdc"}]
set thread_count   4

# With this flag the functional SDC leaves scan_en and scan_mode free, so that
# the shift paths and the bypassed resets are timed and repaired too.
set ::test_pins_free 1

set kit            $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master    RM_IHPSG13_2P_256x32_c2_bm_bist
set lef_files [list \
  $kit/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit/sg13g2_sram/lef/$sram_master.lef]
set lib_files [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_lib_files [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]
set typ_lib_files [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]
set rc_script      $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set rcx_rules      $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site               CoreSite
set die_aspect         2.0
set core_margin_y      7.56

# Outline frozen with the RTL at 961bc0b: 53% of that synthesis's 918,343 um2
# of cells and SRAMs, 2:1, long edge south. Later RTL keeps it.
set die_width          1890.0
set die_height         945.0
set core_sites         3883

set lanes              5
set sram_orientation   R0
set macro_halo_x       7.68
set macro_halo_y       7.56
set lane_band_height   130.0
set lane_band_reach    150.0

# ----------------------------------------------------------------------------
# Tracks and layers
# ----------------------------------------------------------------------------
set track_layers       {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x      0.48
set track_pitch_y      0.42
set signal_layers      Metal2-Metal5
set layer_adjustment   0.3

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pins_south {}
foreach line {0 1 2} {
  lappend pins_south rx${line}_sample rx${line}_valid tx${line}_sample tx${line}_valid
}
lappend pins_south clk rst_n
foreach line {3 4 5} {
  lappend pins_south rx${line}_sample rx${line}_valid tx${line}_sample tx${line}_valid
}
lappend pins_south sym_line sym_data sym_valid sym_ready dec_line dec_data dec_valid dec_ready
set pins_west  {ring_clk ring_rst_n ring_in_data ring_in_frame ring_out_data ring_out_frame}
set pins_east  {scan_en scan_mode scan_in scan_out}

set pin_layer_vertical    Metal2
set pin_layer_horizontal  Metal3
set pin_corner_keepout    20.0
set pin_side_pitch        6.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width          0.44
set rail_via_columns    2
set strap_tm1_width     4.0
set strap_tm1_pitch     60.0
set strap_tm1_offset    20.0
set sram_m5_width       2.0
set sram_m5_pitch       20.0
set sram_m5_offset      4.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains_core    7
set scan_core_clock     clk
set scan_ring_clock     ring_clk
set scan_strip_height   15.12

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density       0.62
set place_seed          1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Data slews are bounded well below the Liberty limit, because weak gates
# that drove long wires at 1.1 to 1.3 ns lost up to 0.5 ns of setup when
# the fill was extracted (runs/fill.rst).
set data_slew_limit     0.75

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
set clock_root_cell     sg13g2_buf_8
set clock_buffer_cells  {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_cluster_size  8
set clock_cluster_span  60.0
set clock_max_skew      0.15
set hold_margin         0.1
set setup_margin        0.05

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustments   {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set route_threads       8
set antenna_cell        sg13g2_antennanp
set filler_cells        {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------
# The extraction holds no fill. Extracted with its fill as grounded shapes,
# the layout lost up to 0.29 ns of setup on a path (runs/fill.rst), so the
# ECO repairs every path to this slack on the fill-free extraction.
set eco_setup_margin    0.3

# Hold keeps the post-tree repair's margin, so the ECO mends only misses.
set eco_hold_margin     0.0
