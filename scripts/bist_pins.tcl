# ============================================================================
# bist_pins.tcl  SRAM BIST pin wiring and the cells on it
# ============================================================================

source flow/settings.tcl

proc fail {text} {
  puts "bist pins: $text"
  puts "bist pins: FAIL"
  exit 1
}

foreach name {BIST_LAYOUT BIST_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "bist pins: $name is not set"
    exit 2
  }
}
set layout $::env(BIST_LAYOUT)
if {![file isfile $layout]} {
  fail "no file $layout"
}

foreach lef $lef_files {
  read_lef $lef
}
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]

# ============================================================================
# Tracing
# ============================================================================

# Buffers and delay cells pass a net on unchanged, and repair also splits
# nets with pairs of inverters. Antenna diodes hang on nets and drive
# nothing.
proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_[0-9]+$} [$master getName]]
}

proc is_inverter {master} {
  return [string match sg13g2_inv_* [$master getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walks from a pin back through buffers and inverters. Returns the first
# other driver and the cells passed on the way. An odd number of inverters
# returns no driver.
proc trace_back {iterm} {
  set passed {}
  set inverted 0
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      return [list NULL $passed]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list NULL $passed]
    }
    set inst [$driver getInst]
    if {![is_buffer [$inst getMaster]]} {
      if {$inverted} {
        return [list NULL $passed]
      }
      return [list $driver $passed]
    }
    set inverted [expr {$inverted ^ [is_inverter [$inst getMaster]]}]
    lappend passed $inst
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
}

# Instance names as written, without the escapes of the bus brackets
proc register_name {driver} {
  if {$driver eq "NULL"} {
    return ""
  }
  return [string map {\\ {}} [[$driver getInst] getName]]
}

# ============================================================================
# Pins
# ============================================================================

# Each live pin and the lane register that must drive it. The enables pass
# through the gate that scan_mode holds low.
set live {
  A_BIST_MEN     column_read
  A_BIST_REN     column_read
  A_BIST_ADDR    column_address
  B_BIST_MEN     column_write
  B_BIST_WEN     column_write
  B_BIST_ADDR    column_address
  B_BIST_DIN     column_data
}
set tied {
  A_BIST_WEN sg13g2_tielo
  A_BIST_DIN sg13g2_tielo
  A_BIST_BM  sg13g2_tielo
  B_BIST_REN sg13g2_tielo
  B_BIST_BM  sg13g2_tiehi
}

set report [open $::env(BIST_REPORT) w]
puts $report [format "%-6s %6s %8s %8s %8s  %s" lane pins buffers hold func_hold "enable gate"]

set macros 0
set total_buffers 0
set total_hold 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  incr macros
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^g_lane\[([0-9]+)\]\.u_lane\.} $name -> lane]} {
    fail "$name is not in a lane"
  }
  set prefix "g_lane\[$lane\].u_lane."

  set clock_net [[$inst findITerm A_CLK] getNet]
  foreach pin {B_CLK A_BIST_CLK B_BIST_CLK} {
    if {[[$inst findITerm $pin] getNet] ne $clock_net} {
      fail "$name/$pin is not on the net of A_CLK"
    }
  }

  set buffers [dict create]
  set functional_hold [dict create]
  set pins 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    regsub {\[[0-9]+\]$} $pin {} bus
    set bit -1
    regexp {\[([0-9]+)\]$} $pin -> bit

    # Functional inputs, for the hold cells they carry beside
    if {[regexp {^[AB]_(ADDR|DIN|MEN|WEN|REN)$} $bus]} {
      lassign [trace_back $iterm] driver passed
      foreach cell $passed {
        if {[string match hold* [$cell getName]]} {
          dict set functional_hold [$cell getName] 1
        }
      }
      continue
    }

    if {[dict exists $tied $bus]} {
      lassign [trace_back $iterm] driver passed
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne [dict get $tied $bus]} {
        fail "$name/$pin is not tied by [dict get $tied $bus]"
      }
      continue
    }

    if {[dict exists $live $bus]} {
      lassign [trace_back $iterm] driver passed
      set register "$prefix[dict get $live $bus]"
      if {$bus eq "B_BIST_DIN"} {
        append register "\[[expr {$bit % 2}]\]"
      } elseif {[regexp ADDR $bus]} {
        append register "\[$bit\]"
      }
      if {[string first $register [register_name $driver]] != 0} {
        fail "$name/$pin is driven by '[register_name $driver]', not the lane's $register"
      }
      foreach cell $passed {
        dict set buffers [$cell getName] 1
      }
      incr pins
    }
  }

  # Enables: one gate, fed by the column enable flop and scan_mode
  set gate ""
  foreach pin {A_BIST_EN B_BIST_EN} {
    lassign [trace_back [$inst findITerm $pin]] driver passed
    if {$driver eq "NULL"} {
      fail "$name/$pin has no driver"
    }
    foreach cell $passed {
      dict set buffers [$cell getName] 1
    }
    set gate_inst [$driver getInst]
    if {$gate ne "" && $gate ne [$gate_inst getName]} {
      fail "$name/A_BIST_EN and B_BIST_EN come from different gates"
    }
    set gate [$gate_inst getName]
    set from_column 0
    foreach input [$gate_inst getITerms] {
      if {![$input isInputSignal]} {
        continue
      }
      lassign [trace_back $input] source input_passed
      if {[string first "${prefix}column_enable" [register_name $source]] == 0} {
        set from_column 1
      }
    }
    if {!$from_column} {
      fail "$name/$pin does not come from ${prefix}column_enable"
    }
    incr pins
  }

  set hold 0
  dict for {cell unused} $buffers {
    if {[string match hold* $cell]} {
      incr hold
    }
  }
  incr total_buffers [dict size $buffers]
  incr total_hold $hold
  puts $report [format "%-6s %6d %8d %8d %8d  %s [[[$block findInst $gate] getMaster] getName]" \
    $lane $pins [dict size $buffers] $hold [dict size $functional_hold] $gate]
}
if {$macros == 0} {
  fail "no $sram_master in $layout"
}
puts $report [format "%-6s %6s %8d %8d" total "" $total_buffers $total_hold]
close $report
puts "bist pins: $macros SRAMs, $total_buffers buffers on the live BIST pins, $total_hold of them hold cells"
puts "bist pins: PASS"
