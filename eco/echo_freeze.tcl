# ============================================================================
# echo_freeze.tcl  Metal-only ECO of release 1.2 on spare cells
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

set base $::env(ECO_BASE)
load_stage_corners $base/final.odb

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $signal_layers
set_thread_count $route_threads

# Slacks of the frozen layout choose the taps and legs below.
set ::test_pins_free 0
read_sdc_checked $sdc_func
read_spef -corner slow $base/final.spef
read_spef -corner fast $base/final_fast.spef

file mkdir $results/reports
set report [open $results/reports/echo_freeze.rpt w]

# ============================================================================
# Address decodes
# ============================================================================
# The read-back terms take address decodes that the frozen logic already
# computes. Every net that computes one from the request address alone is
# found by its function, so no generated net name is taken on trust.
write_verilog $results/frozen.v
if {[catch {exec python3 eco/decodes.py --liberty [lindex $lib_files 0] --address {u_ring_node.frame[1]} \
              $results/frozen.v > $results/reports/decodes.tcl} message]} {
  puts "Error: the decode query failed: $message"
  exit 1
}
source $results/reports/decodes.tcl

# The router follows every edit from here on.
global_route -start_incremental

# ============================================================================
# Objects of the frozen database
# ============================================================================
proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    puts "Error: no instance $name"
    exit 1
  }
  return $inst
}

proc pin_net {name pin} {
  set iterm [[instance $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "Error: $name/$pin is not connected"
    exit 1
  }
  return [$iterm getNet]
}

proc named_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    puts "Error: no net $name"
    exit 1
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A logic value can be taken from its net or from any buffer copy of it.
# The copy whose driver keeps the most setup slack, and whose fanout stays
# within the Liberty limit of 8, takes the new load, so the critical paths
# of the frozen layout see no new wire.
proc quiet_copy {net} {
  set net [value_root $net]
  set copies [list $net]
  set best ""
  set best_slack -1e9
  for {set index 0} {$index < [llength $copies]} {incr index} {
    set candidate [lindex $copies $index]
    foreach copy [concat [driven $candidate buf] [driven [driven $candidate inv] inv]] {
      if {[lsearch -exact $copies $copy] < 0} {
        lappend copies $copy
      }
    }
    set slack [net_slack $candidate]
    if {[load_count $candidate] < 8 && $slack > $best_slack} {
      set best $candidate
      set best_slack $slack
    }
  }
  if {$best eq ""} {
    puts "Error: every copy of [$net getName] has a fanout of 8"
    exit 1
  }
  return $best
}

# The nearest copy of a net's value whose fanout stays within 8, for the
# reset and scan enable trees, whose slack is large
proc nearest_copy {net x y} {
  set net [value_root $net]
  set copies [list $net]
  set best ""
  set best_distance 1e12
  for {set index 0} {$index < [llength $copies]} {incr index} {
    set candidate [lindex $copies $index]
    foreach copy [concat [driven $candidate buf] [driven [driven $candidate inv] inv]] {
      if {[lsearch -exact $copies $copy] < 0} {
        lappend copies $copy
      }
    }
    set driver [driver_of $candidate]
    if {$driver eq "" || [load_count $candidate] >= 8 || [net_slack $candidate] < 1.0} {
      continue
    }
    lassign [centre $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "Error: no copy of [$net getName] with room"
    exit 1
  }
  return $best
}

# Back through buffers and inverter pairs to the net that first holds the
# value
proc value_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return $net
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {![string match sg13g2_inv_* $master]} {
      return $net
    }
    set inverted [[$driver findITerm A] getNet]
    set first [driver_of $inverted]
    if {$first eq "" || ![string match sg13g2_inv_* [[$first getMaster] getName]]} {
      return $net
    }
    set net [[$first findITerm A] getNet]
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Names of the frozen database hold their brackets escaped.
proc escaped {name} {
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

# Nets driven by buffers or inverters that the given nets drive
proc driven {nets kind} {
  set found {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_${kind}_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
        if {$output ne "NULL"} {
          lappend found $output
        }
      }
    }
  }
  return $found
}

# The quietest of several nets that carry one value
proc quietest {names} {
  set best ""
  set best_slack -1e9
  foreach name $names {
    set net [quiet_copy [named_net $name]]
    set slack [net_slack $net]
    if {$slack > $best_slack} {
      set best $net
      set best_slack $slack
    }
  }
  return $best
}

proc net_slack {net} {
  set worst 1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  return $worst
}

# ============================================================================
# Spare cells
# ============================================================================
# Spares are named spare_GROUP_KIND_N by the placement stage. Each use takes
# the free one of its kind nearest to where its logic goes.
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] whole group kind] && $kind ne "tie"} {
    dict lappend spares $kind $inst
  }
}
set used {}
set touched {}

proc take_spare {kind x y} {
  set best ""
  set best_distance 1e12
  foreach inst [dict get $::spares $kind] {
    if {[lsearch -exact $::used $inst] >= 0} {
      continue
    }
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "Error: no free spare $kind"
    exit 1
  }
  lappend ::used $best
  $best setDoNotTouch 0
  return $best
}

# Moves a pin from its present net to net, and records the old net, whose
# wires are routed again.
proc rewire {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend ::touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched $net
}

# One spare gate: inputs from the given nets, its output on a new net
proc spare_gate {kind x y output connections {purpose ""} {inst ""}} {
  if {$inst eq ""} {
    set inst [take_spare $kind $x $y]
  }
  foreach {pin net} $connections {
    rewire [$inst findITerm $pin] $net
  }
  set net [odb::dbNet_create $::block $output]
  [$inst findITerm [expr {[string match mux2 $kind] || [string match buf* $kind] ? "X" : "Y"}]] connect $net
  puts $::report [format "%-26s %-8s %-34s %s" [$inst getName] $kind $output $purpose]
  return $net
}

proc location {name} {
  return [centre [instance $name]]
}

# ============================================================================
# Clock leaves
# ============================================================================
# Nearly every clk leaf is behind a coarse gate, so the new flops take the
# free-running leaves whose sinks are all flops, the synchronizers' leaves
# at the registers' insertion delay. The SRAM leaves are left alone, since
# a later SRAM clock eats the hold margin of its BIST pins. A leaf keeps
# fewer than eight sinks.
# The port behind a net through buffers alone, or none
proc buffered_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]] || [buffered_port $net] ne "clk"} {
    continue
  }
  set sinks 0
  set registers 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![regexp {^sg13g2_s?df} [$master getName]]} {
        set registers 0
      }
      incr sinks
    }
  }
  if {$registers && $sinks > 0} {
    lappend leaves [list $net $sinks]
  }
}

proc take_leaf {x y} {
  set best -1
  set best_distance 1e12
  for {set index 0} {$index < [llength $::leaves]} {incr index} {
    lassign [lindex $::leaves $index] net sinks
    if {$sinks >= 7} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre [$iterm getInst]] lx ly
      }
    }
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} {
    puts "Error: no free-running register leaf with room"
    exit 1
  }
  lassign [lindex $::leaves $best] net sinks
  lset ::leaves $best [list $net [expr {$sinks + 1}]]
  return $net
}

# Each leaf feeds its new flops through one repeater, the spare buf_8
# nearest its buffer, so that the leaf's own sinks keep their slew. The
# leaf buffers are buf_2, sized for their few sinks.
set repeaters [dict create]

proc clock_of {flop} {
  lassign [centre $flop] x y
  set leaf [take_leaf $x $y]
  if {![dict exists $::repeaters $leaf]} {
    lassign [centre [driver_of $leaf]] lx ly
    set repeated [spare_gate buf8 $lx $ly eco_clock_[$leaf getName] [list A $leaf] "clock repeater of [$leaf getName]"]
    dict set ::repeaters $leaf $repeated
  }
  return [dict get $::repeaters $leaf]
}

# ============================================================================
# New registers
# ============================================================================
# Each new flop is a spare flop renamed as the register of the patched RTL.
# It holds its value through its group's mux2, selected by the enable that
# loads its neighbours.
proc new_register {register output x y enable data reset scan_enable} {
  set flop [take_spare flop $x $y]
  lassign [centre $flop] fx fy
  set q [odb::dbNet_create $::block [escaped $output]]
  set hold [spare_gate mux2 $fx $fy [escaped ${output}_next] [list A0 $q A1 $data S $enable] "hold of $output"]
  rewire [$flop findITerm D] $hold
  rewire [$flop findITerm CLK] [clock_of $flop]
  rewire [$flop findITerm RESET_B] [nearest_copy $reset $fx $fy]
  rewire [$flop findITerm SCE] [nearest_copy $scan_enable $fx $fy]
  [$flop findITerm Q] connect $q
  puts $::report [format "%-26s %-8s %-34s %s" [$flop getName] flop $output "renamed $register"]
  $flop rename [escaped $register]
  return $flop
}

puts $report "Spare cells used"
puts $report [format "%-26s %-8s %-34s %s" cell kind output function]

# CTRL(l) bit 3
set ctrl_flops {}
for {set line 0} {$line < 6} {incr line} {
  set prefix "u_config.g_line\[$line\]"
  set neighbour "$prefix.ctrl_bits\[2\]\$_DFF_PN0_"
  lassign [location $neighbour] x y
  set enable [quiet_copy [pin_net "$prefix.u_ctrl_gate.u_gate" GATE]]
  set data   [quiet_copy [pin_net "$prefix.exp_bits\[3\]\$_DFF_PN0_" D]]
  lappend ctrl_flops [new_register "$prefix.ctrl_bits\[3\]\$_DFF_PN0_" "$prefix.ctrl_bits\[3\]" $x $y \
    $enable $data [pin_net $neighbour RESET_B] [pin_net $neighbour SCE]]
}

# Pass register of the granted line's bit 3. Its RTL has no reset, so its
# reset pin is held high by a spare inverter on its group's tie-low net.
lassign [location {u_sequencer.pass_freeze$_DFF_P_}] x y
set pass_flop [take_spare flop $x $y]
lassign [centre $pass_flop] px py
set keep [take_spare inv $px $py]
set high [odb::dbNet_create $block eco_pass_reset_high]
[$keep findITerm Y] connect $high
puts $report [format "%-26s %-8s %-34s %s" [$keep getName] inv eco_pass_reset_high "reset held inactive"]

# Granted line's bit: OR over the lines of (cap64 gate enable & bit 3). The
# gate enables already hold load_pass and the grant decode.
set terms {}
for {set line 0} {$line < 6} {incr line} {
  set gate "u_sequencer.g_cap64\[$line\].u_cap64_gate.u_gate"
  set enable [quiet_copy [pin_net $gate GATE]]
  set q [[[lindex $ctrl_flops $line] findITerm Q] getNet]
  lassign [location $gate] x y
  lappend terms [spare_gate nand2 $x $y eco_grant_term_$line [list A $enable B $q] "line $line granted and bit 3 set (low)"]
}
# Each pair of terms is joined in the group of its first term, by a free
# nand2 or by an a21oi whose B1 stays on its group's tie-low net (then also
# a NAND), so one net per pair leaves the group. A pair far from the pass
# register drives that net through a spare buffer beside it, since a weak
# spare gate on a long wire lost its setup margin with the fill extracted.
proc free_spare_near {kinds x y} {
  set best ""
  set best_distance 1e12
  foreach kind $kinds {
    foreach inst [dict get $::spares $kind] {
      if {[lsearch -exact $::used $inst] >= 0} {
        continue
      }
      lassign [centre $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set best $kind
        set best_distance $distance
      }
    }
  }
  return $best
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  puts "Error: no driver on [$net getName]"
  exit 1
}

set far_pair [expr {250 * [$block getDbUnitsPerMicron]}]
set pairs {}
foreach {first second} $terms pair {01 23 45} {
  set lines "lines [string index $pair 0] and [string index $pair 1]"
  lassign [driver_location $first] tx ty
  set kind [free_spare_near {nand2 aoi21} $tx $ty]
  if {$kind eq "nand2"} {
    set joined [spare_gate nand2 $tx $ty eco_grant_pair_$pair [list A $first B $second] $lines]
  } else {
    set joined [spare_gate aoi21 $tx $ty eco_grant_pair_$pair [list A1 $first A2 $second] "$lines (B1 tied low)"]
  }
  lassign [driver_location $joined] jx jy
  if {abs($jx - $px) + abs($jy - $py) > $far_pair} {
    set kind [free_spare_near {buf buf8} $jx $jy]
    set joined [spare_gate $kind $jx $jy eco_grant_pair_${pair}_driven [list A $joined] "$lines to the pass register"]
  }
  lappend pairs $joined
}
set low_0123 [spare_gate nor2 $px $py eco_grant_none_0123 [list A [lindex $pairs 0] B [lindex $pairs 1]] "lines 0 to 3 (low)"]
set low_45   [spare_gate inv  $px $py eco_grant_none_45 [list A [lindex $pairs 2]] "lines 4 and 5 (low)"]
set granted  [spare_gate nand2 $px $py eco_grant_echo_freeze [list A $low_0123 B $low_45] "granted line's bit 3"]

set load_pass [quiet_copy [pin_net u_sequencer.u_pass_gate.u_gate GATE]]
set pass_q [odb::dbNet_create $block u_sequencer.pass_echo_freeze]
set pass_hold [spare_gate mux2 $px $py u_sequencer.pass_echo_freeze_next [list A0 $pass_q A1 $granted S $load_pass] "hold of pass_echo_freeze"]
rewire [$pass_flop findITerm D] $pass_hold
rewire [$pass_flop findITerm CLK] [clock_of $pass_flop]
rewire [$pass_flop findITerm RESET_B] $high
rewire [$pass_flop findITerm SCE] [nearest_copy [pin_net {u_sequencer.pass_freeze$_DFF_P_} SCE] $px $py]
[$pass_flop findITerm Q] connect $pass_q
puts $report [format "%-26s %-8s %-34s %s" [$pass_flop getName] flop u_sequencer.pass_echo_freeze "renamed u_sequencer.pass_echo_freeze\$_DFF_P_"]
$pass_flop rename [escaped {u_sequencer.pass_echo_freeze$_DFF_P_}]

# ============================================================================
# Echo freeze of sections 2 and 3
# ============================================================================
# issued_freeze takes pass_freeze | (pass_echo_freeze & section == 2 or 3),
# as ~((~(echo & section[1]) | section[2]) & ~pass_freeze).
set issued {u_sequencer.issued_freeze$_DFF_P_}
lassign [location $issued] x y
set freeze [pin_net $issued D]
set section_1 [quiet_copy [pin_net {u_sequencer.section[1]$_DFFE_PN0P_} Q]]
set section_2 [quiet_copy [pin_net {u_sequencer.section[2]$_DFFE_PN0P_} Q]]
set echo_pass [spare_gate nand2 $x $y eco_echo_section [list A $pass_q B $section_1] "echo freeze in section 2 or 3 (low)"]
set freeze_low [spare_gate inv $x $y eco_pass_freeze_low [list A $freeze] "pass_freeze (low)"]
set section_freeze [spare_gate oai21 $x $y eco_section_freeze [list A1 $echo_pass A2 $section_2 B1 $freeze_low] "section freeze"]
rewire [[instance $issued] findITerm D] $section_freeze

# ============================================================================
# Read-back
# ============================================================================
# Each term enters the leg of the last read-multiplexer gate with the most
# setup slack, never the D pin of ack_rdata, whose bridge paths keep little.
proc latest_gate {register} {
  set gate [[[[instance $register] findITerm D] getNet] getITerms]
  foreach iterm $gate {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

proc quietest_leg {gate} {
  set best ""
  set best_slack -1e9
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} {
      set slack [get_property [get_pins "[$gate getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {$slack > $best_slack} {
        set best $iterm
        set best_slack $slack
      }
    }
  }
  puts $::report [format "read leg %s/%s keeps %.3f ns" [$gate getName] [[$best getMTerm] getName] $best_slack]
  return $best
}

# The last gate is a NAND whose legs are low for a selected term, so a leg
# gains a term T as leg & ~T.
puts $report ""

# ack_rdata[3]: CTRL(l) bit 3 by the line index, masked by the CTRL decode.
# The raw index bits keep little slack on the bridge paths, so the selects
# come from the frozen database's quieter copies and decodes of them: ~a0,
# ~a2, and the decodes of lines 2 and 3. ctrl_hit is its decode of CTRL(0)
# to CTRL(5), addresses 0x00 to 0x05.
set index_0_low [quietest $decode(index_0_low)]
set index_2_low [quietest $decode(index_2_low)]
set line_2 [quietest $decode(line_2)]
set line_3 [quietest $decode(line_3)]
set ctrl_hit [quietest $decode(ctrl_hit)]
set gate_3 [latest_gate {u_config.ack_rdata[3]$_DFF_P_}]
set leg_3 [quietest_leg $gate_3]
lassign [centre $gate_3] x y

# The muxes nearest the leg go to the last levels.
set last_mux [take_spare mux2 $x $y]
set pair_mux [take_spare mux2 $x $y]
set bits {}
foreach flop $ctrl_flops {
  lappend bits [[$flop findITerm Q] getNet]
}
set pick {}
foreach {first second} $bits pair {01 23 45} {
  set lines "read lines [string index $pair 0] and [string index $pair 1]"
  lappend pick [spare_gate mux2 $x $y eco_read_ctrl_$pair [list A0 $second A1 $first S $index_0_low] $lines]
}
set not_23 [spare_gate nor2 $x $y eco_read_not_23 [list A $line_2 B $line_3] "index not 2 or 3"]
set pick_0123 [spare_gate mux2 $x $y eco_read_ctrl_0123 [list A0 [lindex $pick 1] A1 [lindex $pick 0] S $not_23] "read lines 0 to 3" $pair_mux]
set pick_all  [spare_gate mux2 $x $y eco_read_ctrl_bit3 [list A0 [lindex $pick 2] A1 $pick_0123 S $index_2_low] "read bit 3 of the line" $last_mux]
set old_leg [$leg_3 getNet]
set leg_high [spare_gate inv $x $y eco_read_leg3_high [list A $old_leg] "old leg (high)"]
set new_leg [spare_gate aoi21 $x $y eco_read_leg3 [list A1 $ctrl_hit A2 $pick_all B1 $leg_high] "leg with CTRL bit 3"]
rewire $leg_3 $new_leg

# ack_rdata[4]: INFO's metal revision 1
# The frozen database's decode of INFO, address 0x18
set info_hit [quietest $decode(info_hit)]
foreach {name net} [list index_0_low $index_0_low index_2_low $index_2_low line_2 $line_2 line_3 $line_3 \
                          ctrl_hit $ctrl_hit info_hit $info_hit] {
  puts $report [format "decode %-12s %-10s of %s" $name [$net getName] $decode($name)]
}
set gate_4 [latest_gate {u_config.ack_rdata[4]$_DFF_P_}]
set leg_4 [quietest_leg $gate_4]
lassign [centre $gate_4] x y
set old_leg [$leg_4 getNet]
set leg_high [spare_gate inv $x $y eco_read_leg4_high [list A $old_leg] "old leg (high)"]
set new_leg [spare_gate nor2 $x $y eco_read_leg4 [list A $leg_high B $info_hit] "leg with INFO bit 4"]
rewire $leg_4 $new_leg

# ============================================================================
# Scan
# ============================================================================
# Chains are traced from their scan_in ports. Each new flop goes into a
# different clk chain, ahead of the nearest flop of that chain. Its clock
# comes later than its neighbours' behind the coarse gates, through the
# repeater, so the link into it passes a buffer and an inverter pair to
# keep shift hold.
set chains [dict create]
# Repair left buffers, delay cells and inverter pairs on some links.
proc next_in_chain {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  if {$depth > 4} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      set output [[$iterm getInst] findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]]
      if {[$output getNet] ne "NULL"} {
        set found [next_in_chain [$output getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {[set link [next_in_chain $net]] ne ""} {
    lappend members [$link getInst]
    set net [[[$link getInst] findITerm Q] getNet]
  }
  dict set chains $chain $members
  puts $report [format "chain %d: %d flops before the ECO" $chain [llength $members]]
}

set free_chains [dict keys $chains]
foreach flop [concat $ctrl_flops [list $pass_flop]] {
  lassign [centre $flop] x y
  set best ""
  set best_distance 1e12
  foreach chain $free_chains {
    foreach member [dict get $chains $chain] {
      lassign [centre $member] mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$distance < $best_distance} {
        set best [list $chain $member]
        set best_distance $distance
      }
    }
  }
  lassign $best chain after
  set free_chains [lsearch -all -inline -not -exact $free_chains $chain]
  set scan_in [[$after findITerm SCD] getNet]
  set delayed  [spare_gate buf $x $y eco_scan_link_$chain [list A $scan_in] "shift hold of the link in"]
  set inverted [spare_gate inv $x $y eco_scan_link_${chain}_low [list A $delayed] "shift hold of the link in"]
  set delayed  [spare_gate inv $x $y eco_scan_link_${chain}_high [list A $inverted] "shift hold of the link in"]
  rewire [$flop findITerm SCD] $delayed
  rewire [$after findITerm SCD] [[$flop findITerm Q] getNet]
  puts $report [format "chain %d: %s ahead of %s" $chain [$flop getName] [$after getName]]
}

# ============================================================================
# Incremental route
# ============================================================================
set touched [lsort -unique $touched]
puts $report ""
puts $report [format "%-30s %6d" "spare cells used" [llength $used]]
puts $report [format "%-30s %6d" "nets routed again or new" [llength $touched]]
close $report

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route \
  -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 \
  -output_drc $results/reports/echo_freeze_drc.rpt \
  -verbose 1
check_antennas -report_file $results/reports/echo_freeze_antenna.rpt

write_db $results/10_eco.odb
puts [read_file $results/reports/echo_freeze.rpt]
