proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Spreads the pins evenly from start to end along an edge, in list order, each on a track of its
# layer. M5 pins sit on a horizontal edge and M4 pins on a vertical one. The pin reaches from the edge
# into the die in the direction of inward (1 or -1). A pin whose track falls in one of the keep-out
# intervals along the edge moves to the next free track beyond it, and no two pins share a track.
proc place_edge_pins {names layer edge inward start end {keep_out {}}} {
  set length 0.192
  set across [expr {$edge + $inward * $length / 2}]
  set track_offset 0.012
  set track_pitch 0.048
  set count [llength $names]
  set step [expr {$count > 1 ? ($end - $start) / double($count - 1) : 0}]
  set placed {}
  set last -1e9
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$start + $i * $step}]
    set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
    set moved 1
    while {$moved} {
      set moved 0
      if {$along < $last + $track_pitch / 2} {
        set along [expr {$last + $track_pitch}]
        set moved 1
      }
      foreach interval $keep_out {
        lassign $interval low high
        if {$along >= $low && $along <= $high} {
          set along [expr {$track_offset + ceil(($high - $track_offset) / $track_pitch + 1e-6) * $track_pitch}]
          set moved 1
        }
      }
    }
    if {$along > $end + 0.5} {
      utl::error FLW 312 "Pin [lindex $names $i] was pushed to $along, beyond the end of its range at $end."
    }
    set last $along
    if {$layer eq "M5"} {
      place_pin -pin_name [lindex $names $i] -layer $layer -location [list $along $across] \
        -pin_size [list 0.024 $length]
    } else {
      place_pin -pin_name [lindex $names $i] -layer $layer -location [list $across $along] \
        -pin_size [list $length 0.024]
    }
    lappend placed [list [lindex $names $i] $layer $along]
  }
  return $placed
}

# KEEP-OUTS
# The first router left pins below a strap end or beside a strap's via stack with spacing errors that
# took it 40 iterations to clear. A pin's track keeps 0.1 um from any strap pair on the south edge
# (the core grid's pairs everywhere, the SRAM grid's pairs under each SRAM column), and an M4 pin on the
# west edge keeps 0.06 um from the row rails, whose via pads lie on the first core strap beside it.
set clearance 0.1
set pair_width [expr {2 * $m5_strap_width + $m5_strap_spacing}]
set south_keep_out {}
for {set x $core_m5_offset} {$x < $die_width} {set x [expr {$x + $core_m5_pitch}]} {
  set low [expr {$x - $m5_strap_width / 2}]
  lappend south_keep_out [list [expr {$low - $clearance}] [expr {$low + $pair_width + $clearance}]]
}
foreach column_x $sram_column_x {
  for {set x [expr {$column_x + $sram_m5_offset}]} {$x < $column_x + $sram_width} \
      {set x [expr {$x + $sram_m5_pitch}]} {
    set low [expr {$x - $m5_strap_width / 2}]
    lappend south_keep_out [list [expr {$low - $clearance}] [expr {$low + $pair_width + $clearance}]]
  }
}
set core_south [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set west_keep_out {}
for {set y $core_south} {$y < $die_height} {set y [expr {$y + $row_height}]} {
  lappend west_keep_out [list [expr {$y - 0.06}] [expr {$y + 0.06}]]
}

# SCAN PORTS
# Chains 4, 8, 9, 12, 13 and 14 start in the tiles that face the channel at y = 3p, and their scan
# ports enter on the west edge beside that channel. From the south edge, scan_in missed its input
# budget by up to 100 ps on the way to tiles 12 and 14. The other chains enter with the command port.
set west_scan_pins {}
foreach chain {12 14 8 13 4 9} {
  lappend west_scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south_scan_pins {}
foreach name [concat [port_names scan_in*] [port_names scan_out*]] {
  if {$name ni $west_scan_pins} {
    lappend south_scan_pins $name
  }
}

# LOAD AND COMMAND
# The south edge below the spine. Load bits 0 to 191 feed SRAM columns 0 and 1 through the pin
# channel, bits 192 to 255 feed column 2 through the east channel, where the command port, clock,
# reset, scan enable and the other scan ports also enter.
set load_data [port_names ld_data*]
set load_pins [concat {ld_valid ld_ready ld_last} [lrange $load_data 0 191]]
set command_pins [concat [lrange $load_data 192 end] {cmd_valid cmd_ready} [port_names cmd_data*] \
  {clk rst_n scan_en} $south_scan_pins]
set margin 0.5
place_edge_pins $load_pins M5 0 1 [expr {[lindex $sram_column_x 0] + $margin}] \
  [expr {[lindex $sram_column_x 2] - $margin}] $south_keep_out
place_edge_pins $command_pins M5 0 1 [expr {[lindex $sram_column_x 2] + $margin}] \
  [expr {$spine_east - $margin}] $south_keep_out

# RING
# The west edge beside the pin channel at y = p, where the ring node sits.
set ring_pins [concat {ring_clk ring_rst_n ring_in_valid} [port_names ring_in_data*] \
  {ring_out_valid} [port_names ring_out_data*]]
place_edge_pins $ring_pins M4 0 1 [expr {$base_y + $tile_side + $margin}] \
  [expr {$base_y + $pitch - $margin}] $west_keep_out

# scan ports beside the channel at y = 3p
place_edge_pins $west_scan_pins M4 0 1 [expr {$base_y + 2 * $pitch + $tile_side + $margin}] \
  [expr {$base_y + 3 * $pitch - $margin}] $west_keep_out

# RESULTS
# The two inner edges of the notch, starting at its corner, at a pitch of 0.576 um (12 M4 or M5
# tracks, 9 M6 or M7 tracks). The south edge of the notch takes the handshake and bytes 0 to 7,
# running east. The west edge takes bytes 8 to 15, running north.
set result_data [port_names res_data*]
set result_pitch 0.576
set south_pins [concat {res_valid res_ready res_last} [lrange $result_data 0 63]]
set west_pins [lrange $result_data 64 127]
set first [expr {$corner_x + 2 * $result_pitch}]
set south_placed [place_edge_pins $south_pins M5 $corner_y -1 $first \
  [expr {$first + ([llength $south_pins] - 1) * $result_pitch}]]
set first [expr {$corner_y + 2 * $result_pitch}]
set west_placed [place_edge_pins $west_pins M4 $corner_x -1 $first \
  [expr {$first + ([llength $west_pins] - 1) * $result_pitch}]]

set order [open $::env(WORK_HOME)/result_pins.txt w]
puts $order "# bamberg_mxu result pins, in um from the die origin; the notch corner is at ($corner_x, $corner_y)"
puts $order "# pin layer edge x y"
foreach pin $south_placed {
  lassign $pin name layer along
  puts $order [format "%-14s %s notch_south %8.3f %8.3f" $name $layer $along $corner_y]
}
foreach pin $west_placed {
  lassign $pin name layer along
  puts $order [format "%-14s %s notch_west  %8.3f %8.3f" $name $layer $corner_x $along]
}
close $order

# CHECK
# The flow skips its own pin placer once FOOTPRINT_TCL is set, so every pin must have a place here.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    utl::error FLW 311 "Pin [$bterm getName] has no place on the floorplan."
  }
}
