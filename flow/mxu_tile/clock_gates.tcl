# GATED BRANCHES
# The tree builder hangs each clock gate on a trunk buffer and builds a tree of two levels under it,
# so a gated register sees the gate and one buffer more than a free register hung from the same trunk
# buffer. Each gate here drives its leaf buffers itself, in place of the gated root buffer, and is
# sized up for them.
proc is_clock_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc rebalance_clock_gates {gate_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $gate_master]
  if {$master eq "NULL"} {
    utl::error FLW 220 "No master $gate_master."
  }
  set gates 0
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    set gated_net [[$inst findITerm GCLK] getNet]

    # Gated root buffer
    set loads {}
    foreach iterm [$gated_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [is_clock_buffer [[lindex $loads 0] getInst]]} {
      set root [[lindex $loads 0] getInst]
      set root_net [[$root findITerm Y] getNet]
      set leaves {}
      foreach iterm [$root_net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend leaves $iterm
        }
      }
      foreach iterm $leaves {
        $iterm disconnect
        $iterm connect $gated_net
      }
      [lindex $loads 0] disconnect
      [$root findITerm Y] disconnect
      odb::dbInst_destroy $root
      odb::dbNet_destroy $root_net
      incr removed
    }

    $inst swapMaster $master
  }
  utl::info FLW 221 "Clock gates: $gates, resized to $gate_master, gated root buffers removed: $removed."
  return $gates
}
