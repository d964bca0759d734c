# CLOCK SINK SLEW
# The tree builder can leave a net of the register tree driving leaves far from its buffer. In one
# routed top, clkbuf_4_0_0_clk_regs at x = 89 um drove eight leaves and an SRAM clock buffer copy about
# 95 um away, beside the SRAM pin channel: their inputs saw 455 to 473 ps of slew at SS (at most 320),
# and the SRAM enable registers behind them arrived 139 ps after the registers' mean (at most 62.5 for
# registers on port paths). Each inner tree net whose buffer sinks see more than the limit gets one
# more buffer, of its driver's master, at the centroid of those sinks, and that buffer drives them.
# Returns the number of buffers added.
proc repair_clock_sink_slew {limit prefix} {
  set block [ord::get_db_block]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set pins {}
    set sum_x 0
    set sum_y 0
    set worst 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        lappend pins $pin
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {$sum_x / double([llength $pins]) / $dbu}]
    set y [expr {$sum_y / double([llength $pins]) / $dbu}]
    # insert_buffer appends a number to the names it is given, and returns the buffer.
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell [[$driver getMaster] getName] \
      -load_pins $pins -location [list $x $y] -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added]]
    if {$buffer eq "NULL" || [[$buffer findITerm Y] getNet] eq "NULL"} {
      utl::error FLW 371 "insert_buffer made no buffer with a driven net for [$net getName]."
    }
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    utl::info FLW 370 [format "%s: %d sinks up to %.1f ps of slew now hang on %s at (%.1f, %.1f) um." \
      [$net getName] [llength $pins] $worst [$buffer getName] $x $y]
    incr added
  }
  return $added
}

# REGISTER CLOCK SLEW
# Sign-off limits the slew at register clock pins to 60 ps at TT. The global route's slew repair can
# split a tree net with max-length buffers and leave a register far from the last one: in one routed
# top, u_gather/gather_data[122] hung 136 um from its driver at 124 ps at TT. This session loads the
# slow and fast corners only, and a pin's slew at SS is never below its slew at TT, so registers are
# judged against the TT limit at SS. Each net whose register sinks break it gets a leaf buffer at
# their centroid, and that buffer drives them. Returns the number of buffers added.
proc repair_register_clock_slew {limit buffer_cell prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      dict lappend groups [[$iterm getNet] getName] [list $pin $inst $slew]
    }
  }

  set added 0
  dict for {name members} $groups {
    set pins {}
    set sum_x 0
    set sum_y 0
    set worst 0
    foreach member $members {
      lassign $member pin inst slew
      lappend pins $pin
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set worst [expr {max($worst, $slew)}]
    }
    set x [expr {$sum_x / double([llength $pins]) / $dbu}]
    set y [expr {$sum_y / double([llength $pins]) / $dbu}]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
      -location [list $x $y] -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added]]
    if {$buffer eq "NULL" || [[$buffer findITerm Y] getNet] eq "NULL"} {
      utl::error FLW 373 "insert_buffer made no buffer with a driven net for $name."
    }
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    utl::info FLW 372 [format "%s: %d registers up to %.1f ps of clock slew now hang on %s at (%.1f, %.1f) um." \
      $name [llength $pins] $worst [$buffer getName] $x $y]
    incr added
  }
  return $added
}
