# ============================================================================
# liberty_readback.tcl  Port timing from a Liberty view or the routed block
# ============================================================================

source flow/settings.tcl

set view    $::env(READBACK_VIEW)
set corner  $::env(READBACK_CORNER)
set folder  $::env(READBACK_DIR)
set inputs  {rx0_sample[0] clk sym_valid clk dec_ready clk ring_in_data[0] ring_clk}
set outputs {tx0_sample[0] clk dec_valid clk sym_ready clk ring_out_data[0] ring_clk}

switch $corner {
  slow    { set libraries $lib_files;      set spef final.spef }
  fast    { set libraries $fast_lib_files; set spef final_fast.spef }
  typical { set libraries $typ_lib_files;  set spef final_typical.spef }
  default { puts "Error: no corner $corner"; exit 1 }
}
foreach lib $libraries {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The Liberty view sits in a wrapper with the top's own settings: clocks
# propagated, the outputs' 10 fF and the 5% derates. The view "ideal" leaves
# the top's clocks ideal, as before the top's tree is built. The routed block
# takes the constraints of its timing views.
if {$view ne "routed"} {
  read_liberty $::env(READBACK_LIB)
  read_verilog $folder/readback_top.v
  link_design readback_top
  create_clock -name clk      -period 7.518 [get_ports clk]
  create_clock -name ring_clk -period 40.0  [get_ports ring_clk]
  if {$view eq "liberty"} {
    set_propagated_clock [all_clocks]
  }
  set_load 0.010 [all_outputs]
  set_timing_derate -early 0.95
  set_timing_derate -late  1.05
} else {
  read_verilog $results/final.v
  link_design kadina_cap
  read_spef $::env(VIEW_SPEF_DIR)/$spef
  set ::clock_tree_built 1
  set ::test_pins_free 0
  set ::timing_views 1
  read_sdc $sdc_func
  read_spef $::env(VIEW_SPEF_DIR)/$spef
}

# Probe ports count from their clock's edge at the port, with no margin.
set_clock_uncertainty 0 [all_clocks]
foreach {port clock} $inputs {
  set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} $outputs {
  set_output_delay 0 -clock $clock [get_ports $port]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
proc period {clock} {
  return [get_property [get_clocks $clock] period]
}

foreach {port clock} $inputs {
  set port_object [get_ports $port]
  puts [format "FIGURE %s setup %.3f" $port [expr {[period $clock] - [get_property $port_object slack_max]}]]
  puts [format "FIGURE %s hold %.3f" $port [expr {-[get_property $port_object slack_min]}]]
}
foreach {port clock} $outputs {
  set port_object [get_ports $port]
  puts [format "FIGURE %s output_max %.3f" $port [expr {[period $clock] - [get_property $port_object slack_max]}]]
  puts [format "FIGURE %s output_min %.3f" $port [get_property $port_object slack_min]]
}

# Clock latency
# The view's clock-tree paths hold the latency without derates, and the
# wrapper's derates do not act on them. Both sides are therefore compared
# with the derates removed, and the derated latency is kept for the record.
foreach clock {clk ring_clk} {
  report_clock_latency -clock $clock -include_internal_latency -digits 4 > $folder/latency_${view}_${corner}_${clock}_derated.txt
}
unset_timing_derate
foreach clock {clk ring_clk} {
  report_clock_latency -clock $clock -include_internal_latency -digits 4 > $folder/latency_${view}_${corner}_$clock.txt
}
