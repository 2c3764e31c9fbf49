# ============================================================================
# fill_timing.tcl  Extraction with fill, and worst slacks on SPEFs
# ============================================================================

source flow/settings.tcl

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FILL TIMING FAIL: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc fail {text} {
  puts "FILL TIMING FAIL: $text"
  exit 1
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

set step   [setting FILL_STEP]
set folder [setting FILL_DIR]

# ============================================================================
# Extraction with the fill
# ============================================================================

# The fill goes in as boxes of the ground net, so the extraction takes it as
# grounded context. The corners scale the nominal extraction as the finish
# stage does.
if {$step eq "extract"} {
  set layout [setting FILL_DEF]
  set boxes  [setting FILL_BOXES]
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $layout
  set_thread_count $thread_count

  set block  [ord::get_db_block]
  set tech   [ord::get_db_tech]
  set ground [$block findNet VSS]
  if {$ground eq "NULL"} {
    fail "no net VSS in $layout"
  }
  set swire [odb::dbSWire_create $ground ROUTED]
  set count 0
  set channel [open $boxes r]
  while {[gets $channel line] >= 0} {
    lassign $line name x1 y1 x2 y2
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      fail "no layer $name in the technology"
    }
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 FILLWIRE
    incr count
  }
  close $channel
  if {$count == 0} {
    fail "no fill boxes in $boxes"
  }
  puts "Fill boxes added: $count"

  extract_parasitics -ext_model_file $rcx_rules
  write_spef $folder/final_typical.spef
  set nominal [read_text $folder/final_typical.spef]
  foreach {spef scale} {final.spef 1.12 final_fast.spef 0.88} {
    if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]} {
      fail "no C_UNIT line in $folder/final_typical.spef"
    }
    set channel [open $folder/$spef w]
    puts -nonewline $channel $scaled
    close $channel
  }
  exit 0
}

# ============================================================================
# Design
# ============================================================================

set netlist   [setting FILL_NETLIST]
set slow_spef [setting FILL_SPEF]
set fast_spef [setting FILL_FAST_SPEF]
set mode      [setting FILL_MODE]
set label     [setting FILL_LABEL]
set sdc       constraints/${design}_$mode.sdc
foreach input [list $netlist $slow_spef $fast_spef $sdc] {
  if {![file isfile $input]} {
    fail "no file $input"
  }
}

# Sign-off times on the flow platform's copy of the cell libraries.
if {[info exists ::env(FILL_SLOW_LIBS)] && $::env(FILL_SLOW_LIBS) ne ""} {
  set lib_files $::env(FILL_SLOW_LIBS)
  set fast_lib_files [setting FILL_FAST_LIBS]
}
foreach lib [concat $lib_files $fast_lib_files] {
  if {![file isfile $lib]} {
    fail "no file $lib"
  }
}

define_corners slow fast
foreach lib $lib_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_lib_files {
  read_liberty -corner fast $lib
}
read_verilog $netlist
link_design $design

proc read_parasitics {} {
  foreach {corner file} [list slow $::slow_spef fast $::fast_spef] {
    if {[catch {read_spef -corner $corner $file} message]} {
      fail "cannot read $file: $message"
    }
  }
}

# The port budgets ask for the clock arrival while the SDC is read, so the
# SPEF goes in before it, and again after it for the loads it sets.
read_parasitics
set ::clock_tree_built 1
set ::test_pins_free 0
read_sdc $sdc
read_parasitics

# The unused SRAM outputs, the spare cells and a few unloaded cells drive no
# wire, some 500 drivers in all.
set annotation $folder/${label}_$mode.parasitics
report_parasitic_annotation > $annotation
if {![regexp {Found ([0-9]+) unannotated drivers} [read_text $annotation] whole bare]} {
  fail "no parasitic annotation in $annotation"
}
set nets [llength [get_nets *]]
if {$nets == 0 || $bare > 0.05 * $nets} {
  fail "$bare of $nets nets have no parasitics"
}

# ============================================================================
# Worst slacks
# ============================================================================

foreach {check delay corner} {setup max slow hold min fast setup max fast hold min slow} {
  set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    fail "no $check path at the $corner corner in $mode"
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  puts [format "SLACK %-9s %-6s %-5s %-5s %8.3f  %s  %s" $label $check $corner $mode \
    [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
  report_checks -path_delay $delay -corner $corner -group_path_count 5 -endpoint_path_count 1 \
    -fields {capacitance slew fanout} -digits 3 > $folder/${label}_${mode}_${check}_$corner.rpt
}

# Count and sum of the failing endpoints
foreach {check delay corner} {setup max slow hold min fast} {
  set failing [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]
  set total 0.0
  foreach end $failing {
    set total [expr {$total + [get_property $end slack]}]
  }
  puts [format "FAILING %-9s %-6s %-5s %-5s %6d %9.3f" $label $check $corner $mode [llength $failing] $total]
}
