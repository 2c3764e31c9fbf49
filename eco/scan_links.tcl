# ============================================================================
# scan_links.tcl  Shift hold of the scan links that the ECO rewired
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

load_stage_corners $results/final.odb
read_sdc_checked constraints/kadina_cap_shift.sdc
read_spef -corner slow $results/final.spef
read_spef -corner fast $results/final_fast.spef

set block [ord::get_db_block]
set report [open $results/reports/scan_links.rpt w]
puts $report [format "%-46s %-46s %9s %9s" from to "hold ns" "setup ns"]

# Each new register and the flop after it in its chain
proc slack_between {from to kind} {
  set paths [find_timing_paths -from [get_pins $from] -to [get_pins $to] -path_delay $kind -corner [expr {$kind eq "min" ? "fast" : "slow"}]]
  if {[llength $paths] == 0} {
    puts "Error: no $kind path from $from to $to"
    exit 1
  }
  return [get_property [lindex $paths 0] slack]
}

set links 0
set worst 1e9
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_config\.g_line\\?\[[0-9]\\?\]\.ctrl_bits\\?\[3\\?\]|^u_sequencer\.pass_echo_freeze} $name]} {
    continue
  }
  set scan_in [[$inst findITerm SCD] getNet]
  set before ""
  foreach iterm [$scan_in getITerms] {
    if {[$iterm isOutputSignal]} {
      set before [$iterm getInst]
    }
  }

  # Back through the link's buffer to the flop ahead
  while {$before ne "" && ![string match sg13g2_sdf* [[$before getMaster] getName]]} {
    set input [[$before findITerm A] getNet]
    set before ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set before [$iterm getInst]
      }
    }
  }
  set after ""
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set after [$iterm getInst]
    }
  }
  if {$before eq "" || $after eq ""} {
    puts "Error: $name is not between two flops of a chain"
    exit 1
  }
  foreach {from to} [list [$before getName]/CLK $name/SCD $name/CLK [$after getName]/SCD] {
    set hold [slack_between $from $to min]
    set setup [slack_between $from $to max]
    puts $report [format "%-46s %-46s %9.3f %9.3f" $from $to $hold $setup]
    set worst [expr {min($worst, $hold)}]
    incr links
  }
}
puts $report [format "%d links, worst shift hold %.3f ns at the fast corner" $links $worst]
close $report
puts [read_file $results/reports/scan_links.rpt]
if {$links != 14 || $worst < 0} {
  puts "Error: [expr {$links != 14 ? "$links links, not 14" : "a shift hold miss"}]"
  exit 1
}
