# PORT REGISTER SKEW BY THRESHOLD SWAP
# Registers on port paths must be clocked within a budget of the registers' mean arrival, because the
# port budgets count from that mean. In the fourth routed top, three SRAM enable registers arrived 65
# to 68 ps after the mean at SS (at most 62.5): their leaf buffers hang about 90 um from their level-4
# buffer, beside the SRAM pin channel, and take 83 ps where a near leaf takes 40.
#
# The port registers are those that an input port reaches through logic (at D, SI or ENA), and those
# that reach an output port through logic. Their arrivals are read as sign-off reads them, midway
# between early and late, against the mean of all registers of the clock, at each loaded corner. A
# leaf buffer whose port registers stand more than the threshold after the mean takes its SLVT twin;
# one whose port registers stand more than the threshold before it takes its RVT twin (from LVT) or LVT
# (from SLVT). The twins share footprint and pins, so no wire changes. Callers repair hold afterwards,
# since the swaps move every register on those leaves.
# Returns the number of swapped leaf buffers.

proc port_register_insts {} {
  set block [ord::get_db_block]
  set registers [dict create]
  set seen [dict create]
  set stack {}
  # Forward from the input ports; clocks and the scan enable (held by case analysis) are no data.
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk ring_clk scan_en} && [$bterm getNet] ne "NULL"} {
      lappend stack [$bterm getNet]
    }
  }
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        if {[[$iterm getMTerm] getName] in {D SI ENA}} {
          dict set registers [$inst getName] $inst
        }
        continue
      }
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stack [$output getNet]
        }
      }
    }
  }
  # Backward from the output ports.
  set seen [dict create]
  set stack {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      lappend stack [$bterm getNet]
    }
  }
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[$inst findITerm CLK] ne "NULL"} {
      dict set registers [$inst getName] $inst
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend stack [$input getNet]
      }
    }
  }
  return $registers
}

# {register {corner offset_ps}}: each port register's clock arrival less the mean, for the clock.
proc port_register_offsets {clock registers} {
  lassign [::clock_arrival::measure $clock] name pins means
  set offsets [dict create]
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $registers [$inst getName]]} {
      continue
    }
    dict for {corner time} $corners {
      dict set offsets [$inst getName] $corner [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
    }
  }
  return $offsets
}

proc worst_offset {corners} {
  set worst 0.0
  dict for {corner offset} $corners {
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

proc vt_twin {master vt} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
}

# The twin that moves a buffer's arrival the way wanted, or NULL if it has none.
proc skew_twin {master side} {
  if {$side eq "late" && ![string match *_SL $master]} {
    return [vt_twin $master SL]
  } elseif {$side eq "early" && [string match *_L $master]} {
    return [vt_twin $master R]
  } elseif {$side eq "early" && [string match *_SL $master]} {
    return [vt_twin $master L]
  }
  return NULL
}

# The buffer to swap for a register: its leaf, or, once the leaf has taken its twin, the buffer that
# drives the leaf. An SLVT leaf gained 4 to 7 ps at SS, which left a leaf behind the ECO's own clock
# buffer still 60.8 ps late.
proc skew_buffer {inst side swapped} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 2} {incr depth} {
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      return NULL
    }
    set buffer [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      return NULL
    }
    if {![dict exists $swapped [$buffer getName]] && [skew_twin [[$buffer getMaster] getName] $side] ne "NULL"} {
      return $buffer
    }
    set net [[$buffer findITerm A] getNet]
  }
  return NULL
}

proc report_port_skew {clock offsets limit label} {
  set over 0
  set worst 0.0
  set where ""
  dict for {name corners} $offsets {
    set offset [worst_offset $corners]
    if {abs($offset) > $limit} {
      incr over
    }
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set where $name
    }
  }
  utl::report [format "%s: %d port registers of %s, worst %+.1f ps at %s, %d beyond %.1f ps" \
    $label [dict size $offsets] $clock $worst $where $over $limit]
}

proc repair_port_skew {clock limit threshold} {
  set registers [port_register_insts]
  set offsets [port_register_offsets $clock $registers]
  report_port_skew $clock $offsets $limit "Port register skew before the swaps"
  set swapped [dict create]
  for {set round 1} {$round <= 2} {incr round} {
    set buffers [dict create]
    dict for {name corners} $offsets {
      set worst [worst_offset $corners]
      if {abs($worst) <= $threshold} {
        continue
      }
      set side [expr {$worst > 0 ? "late" : "early"}]
      set buffer [skew_buffer [dict get $registers $name] $side $swapped]
      if {$buffer eq "NULL"} {
        utl::warn FLW 382 [format "%s stands %+.1f ps from the mean, and no buffer on its clock path can take a twin." \
          $name $worst]
        continue
      }
      if {[dict exists $buffers [$buffer getName]] && [lindex [dict get $buffers [$buffer getName]] 1] ne $side} {
        utl::warn FLW 381 "[$buffer getName] drives port registers both early and late; left."
        dict set buffers [$buffer getName] [list $buffer both]
        continue
      }
      dict set buffers [$buffer getName] [list $buffer $side]
    }
    set count 0
    dict for {name item} $buffers {
      lassign $item buffer side
      if {$side eq "both"} {
        continue
      }
      set master [[$buffer getMaster] getName]
      set twin [skew_twin $master $side]
      $buffer swapMaster $twin
      dict set swapped $name 1
      utl::info FLW 380 "Round $round: $name is on the clock path of $side port registers: $master -> [$twin getName]."
      incr count
    }
    if {$count == 0} {
      break
    }
    set offsets [port_register_offsets $clock $registers]
    report_port_skew $clock $offsets $limit "Port register skew after round $round ($count buffers)"
  }
  return [dict size $swapped]
}
