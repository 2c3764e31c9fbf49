# ============================================================================
# paths.tcl  Worst path of each timing group, routed layout
# ============================================================================

source flow/settings.tcl

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "paths: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc fail {text} {
  puts "paths: $text"
  puts "paths: FAIL"
  exit 1
}

set layout [setting PATHS_LAYOUT]
set spef   [setting PATHS_SPEF]
set fast_spef [setting PATHS_FAST_SPEF]
set mode   [setting PATHS_MODE]
set sdc    [setting PATHS_SDC]
set rows   [setting PATHS_ROWS]
foreach input [list $layout $spef $fast_spef $sdc] {
  if {![file isfile $input]} {
    fail "no file $input"
  }
}

# ============================================================================
# Design
# ============================================================================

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

# A DEF is taken too, so that a damaged copy of the layout can be read.
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}
set_thread_count $thread_count

set ::clock_tree_built 1
set ::test_pins_free 0
read_sdc $sdc
foreach {corner file} [list slow $spef fast $fast_spef] {
  if {[catch {read_spef -corner $corner $file} message]} {
    fail "cannot read $file: $message"
  }
}

# The unused SRAM outputs and a few cells without loads drive no wire, so
# some 170 drivers have no parasitics. A SPEF of another layout leaves most
# of them bare.
set annotation [file rootname $rows]_$mode.parasitics
report_parasitic_annotation > $annotation
set channel [open $annotation]
set bare [regexp -inline {Found ([0-9]+) unannotated drivers} [read $channel]]
close $channel
set nets [llength [get_nets *]]
if {$bare eq "" || $nets == 0} {
  fail "no parasitic annotation in $annotation"
}
if {[lindex $bare 1] > 0.05 * $nets} {
  fail "[lindex $bare 1] of $nets nets have no parasitics in $spef"
}

# ============================================================================
# Queries
# ============================================================================

# Each query must find something, so a renamed unit fails the run instead of
# leaving its group out of the table.
proc found {what objects} {
  if {[llength $objects] == 0} {
    fail "$what match nothing"
  }
  return $objects
}

proc named {objects pattern} {
  set kept {}
  foreach object $objects {
    if {[regexp $pattern [get_full_name $object]]} {
      lappend kept $object
    }
  }
  return $kept
}

proc registers {pattern} {
  return [found "registers /$pattern/" [named [all_registers -cells] $pattern]]
}

# Data inputs only, because the scan inputs of the same flops belong to the
# shift paths.
proc register_inputs {pattern} {
  return [found "register inputs /$pattern/" [named [all_registers -data_pins] "$pattern.*/D$"]]
}

proc srams {} {
  return [found "cells of $::sram_master" [get_cells -filter "ref_name == $::sram_master"]]
}

proc sram_inputs {pattern} {
  return [found "SRAM inputs /$pattern/" [named [get_pins -of_objects [srams] -filter "direction == input"] $pattern]]
}

proc gate_enables {pattern} {
  set gates [named [get_cells -filter "is_clock_gate == 1"] $pattern]
  set pins [get_pins -of_objects [found "clock gates /$pattern/" $gates] -filter "direction == input"]
  set enables {}
  foreach pin $pins {
    if {![get_property $pin is_clock]} {
      lappend enables $pin
    }
  }
  return [found "enables of clock gates /$pattern/" $enables]
}

# Clock and reset ports belong to their own groups.
proc data_ports {pattern direction} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  set kept {}
  foreach port [get_ports -quiet $pattern] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne $direction || $name in $clock_ports || [string match *rst* $name]} {
      continue
    }
    lappend kept $port
  }
  return [found "${direction}s $pattern" $kept]
}

proc clock {name} {
  return [found "clock $name" [get_clocks -quiet $name]]
}

# ============================================================================
# Groups
# ============================================================================

# Arguments: group, check (setup or hold), corner, then -from and -to lists.
proc worst {name check corner args} {
  set ::group $name
  set delay [expr {$check eq "hold" ? "min" : "max"}]
  set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    fail "group $name has no timed path"
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "group $name has no timed path"
  }
  set channel [open $::rows a]
  puts $channel [format "%-24s %-5s %-6s %-5s %8.3f  %s  %s" $name $check $corner $::mode $slack \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  close $channel
  if {$slack < 0} {
    lappend ::violations $name
  }
}

set ::violations {}
set lanes {^g_lane\[[0-9]+\]\.u_lane\.}

if {$mode eq "func"} {
  # Lane datapath
  worst sram_read         setup slow -from [srams]
  worst mac_multiply      setup slow -to [register_inputs "${lanes}s5_product"]
  worst accumulate        setup slow -to [register_inputs "${lanes}accumulator"]
  worst lms_update        setup slow -to [register_inputs "${lanes}s4_coefficient_new"]
  worst sram_write        setup slow -to [sram_inputs {/B_(ADDR|DIN|BM|MEN|WEN|REN)}]
  worst gate_enable       setup slow -from [registers {^u_sequencer\.}] -to [gate_enables $lanes]

  # Memory test
  set bist_pins [sram_inputs {/[AB]_BIST_(ADDR|DIN|MEN|WEN|REN)}]
  worst mbist_broadcast   setup slow -from [registers {^u_mbist\.}] -to [register_inputs "${lanes}column_"]
  worst mbist_command     setup slow -to $bist_pins
  worst mbist_hold        hold  fast -to $bist_pins
  worst mbist_compare     setup slow -to [register_inputs "${lanes}memory_fail"]

  # Ports
  worst rx_in             setup slow -from [data_ports rx* input]
  worst tx_out            setup slow -to [data_ports tx* output]
  worst sym_in            setup slow -from [data_ports sym_* input]
  worst sym_out           setup slow -to [data_ports sym_* output]
  worst dec_in            setup slow -from [data_ports dec_* input]
  worst dec_out           setup slow -to [data_ports dec_* output]
  worst ring_in           setup slow -from [data_ports ring_* input]
  worst ring_out          setup slow -to [data_ports ring_* output]

  # Crossings, bound by set_max_delay
  worst bridge_ring_core  setup slow -from [clock ring_clk] -to [clock clk]
  worst bridge_core_ring  setup slow -from [clock clk] -to [clock ring_clk]

  # Reset release
  set synchronized [registers {^u_[a-z_]*reset\.held}]
  worst reset_recovery    setup slow -from $synchronized -to [all_registers -async_pins]
  worst reset_removal     hold  fast -from $synchronized -to [all_registers -async_pins]
}

# Whole design, for the groups left out above
if {$mode eq "func"} {
  worst setup_func        setup slow
}
worst "hold_$mode"        hold  fast

if {[llength $violations] > 0} {
  fail "negative slack in [join $violations {, }]"
}
puts "paths: $mode PASS"
