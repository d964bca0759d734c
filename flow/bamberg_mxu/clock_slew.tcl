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
