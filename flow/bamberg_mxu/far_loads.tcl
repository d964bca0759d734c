# FAR LOADS OF NEW DELAY CELLS
# Hold repair on the routed top sees a new net with no parasitics (EST-0027) and so can hang a far load
# on a delay cell: an HB4 that the ECO added drove a scan input 78 um away at 341 to 384 ps of slew at
# SS (at most 320), and repair_design, run again after hold repair, saw no miss on the unestimated net.
# Each delay cell that is not in old_masters (a dict of the cells before the ECO) gets a buffer beside
# it for its loads further than distance um, which then drives the long wire. Returns the number of
# buffers added.
proc buffer_far_delay_cell_loads {old_masters distance buffer_cell prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach inst [$block getInsts] {
    if {[dict exists $old_masters [$inst getName]] || ![string match HB* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x0 y0
    set pins {}
    set farthest 0.0
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set span [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
      if {$span > $distance} {
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set farthest [expr {max($farthest, $span)}]
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    # insert_buffer appends a number to the names it is given, and returns the buffer.
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
      -location [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]] \
      -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added]]
    if {$buffer eq "NULL"} {
      utl::error FLW 344 "insert_buffer made no buffer for the far loads of [$inst getName]."
    }
    utl::info FLW 345 [format "%s: %d loads up to %.1f um away now hang on %s." [$inst getName] \
      [llength $pins] $farthest [$buffer getName]]
    incr added
  }
  utl::report "Buffers for far loads of new delay cells ($prefix): $added"
  return $added
}
