source $::env(TILE_SCRIPTS)/scan_swap.tcl

# CORE SIZE
# The core is a square sized from the cells after the scan swap, rounded up to a whole number of rows,
# so that copies mirrored at the top still land on its rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [expr {int(ceil(sqrt($cell_area / $::env(TILE_UTILIZATION)) * $dbu / $row_height))}]
set core_side [expr {double($rows * $row_height) / $dbu}]
set margin $::env(TILE_CORE_MARGIN)
set die_side [expr {$core_side + 2 * $margin}]
utl::report [format "Cell area %.1f um2, core %.2f um square, utilization %.1f%%" \
  $cell_area $core_side [expr {100 * $cell_area / ($core_side * $core_side)}]]

initialize_floorplan \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# PIN ORDER
# All signal pins are on the north edge. Copies mirrored about the x axis at the top then have them on
# the south edge, so every tile faces a horizontal channel. Each scan chain owns a quarter of the tile,
# with its scan_in at the quarter's west end and its scan_out at the east end, next to the scan_in of
# the following chain. The clock pin is at the centre.
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set west [concat [ports seed_data*] [ports seed_load] [ports rst_n] [ports scan_en] \
  [ports op_valid] [ports op_first] [ports op_last] [ports op_x*]]
set east [concat [ports op_y*] [ports drain_valid] [ports drain_index*] [ports drain_column] \
  [ports drain_stochastic] [ports drain_data*]]
set west_half [expr {[llength $west] / 2}]
set east_half [expr {([llength $east] + 1) / 2}]
set quarters [list \
  [lrange $west 0 [expr {$west_half - 1}]] \
  [lrange $west $west_half end] \
  [lrange $east 0 [expr {$east_half - 1}]] \
  [lrange $east $east_half end]]

set order {}
foreach chain {0 1 2 3} quarter $quarters {
  if {$chain == 2} {
    lappend order clk
  }
  lappend order "scan_in\[$chain\]" {*}$quarter "scan_out\[$chain\]"
}

set placed [lsort $order]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact -sorted $placed [$bterm getName]] < 0} {
    utl::error FLW 102 "Port [$bterm getName] has no place in the pin order"
  }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
  utl::error FLW 103 "The pin order names a port twice"
}

# PIN PLACEMENT
# Pins sit on M5 tracks at an even pitch, measured from the clock pin outwards.
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$tracks getGridX] track_offset second_track
set track_pitch [expr {$second_track - $track_offset}]
set die_width [[$block getDieArea] xMax]
set pin_y [expr {double([[$block getDieArea] yMax]) / $dbu}]
set clock_index [lsearch -exact $order clk]
set side_pins [expr {max($clock_index, [llength $order] - 1 - $clock_index)}]
set reach [expr {$die_width / 2 - round($margin * $dbu)}]
set pitch [expr {$track_pitch * ($reach / $side_pins / $track_pitch)}]
if {$pitch < $track_pitch} {
  utl::error FLW 104 "The north edge is too short for [llength $order] pins"
}
set centre [expr {$track_offset + $track_pitch * round(($die_width / 2.0 - $track_offset) / $track_pitch)}]
set index 0
foreach name $order {
  set x [expr {$centre + ($index - $clock_index) * $pitch}]
  place_pin -pin_name $name -layer M5 -location [list [expr {double($x) / $dbu}] $pin_y] \
    -pin_size {0.024 0.288} -force_to_die_boundary
  incr index
}
utl::report [format "Placed %d pins on the north edge at a pitch of %.3f um" \
  [llength $order] [expr {double($pitch) / $dbu}]]
