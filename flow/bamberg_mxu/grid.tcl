# PLACE GRID
# The L lies on 6 x 4 places of pitch p = t + c. The die is the bounding rectangle, and the
# north-east quarter (columns 3 to 5, rows 2 and 3) is left to the vector unit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster mxu_tile]
set tile_side [expr {[$tile_master getWidth] / double($dbu)}]
if {[$tile_master getHeight] != [$tile_master getWidth]} {
  utl::error FLW 301 "mxu_tile is not square, so the 3:2 grid of places does not hold"
}
set channel $::env(TOP_CHANNEL)
set pitch [expr {$tile_side + $channel}]

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
if {abs($die_width - 6 * $pitch) > 0.1 || abs($die_height - 4 * $pitch) > 0.1} {
  utl::error FLW 302 "die $die_width x $die_height does not match 6 x 4 places of $pitch um"
}

# inner corner of the L
set corner_x [expr {3 * $pitch}]
set corner_y [expr {2 * $pitch}]

# Macros stand on the first M4 track above the core's south edge, so that the SRAM pins are on track.
set core_south [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set m4_pitch 0.048
set base_y [expr {ceil($core_south / $m4_pitch) * $m4_pitch}]

# The south-east tiles are shifted east by about one channel, flush with the core's east edge. The core
# ends a fraction of a site short of the die.
set core_east [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set east_shift [expr {$core_east - 6 * $pitch + $channel}]

# spine between the south-west tiles and the south-east tiles
set spine_west [expr {$pitch + $tile_side}]
set spine_east [expr {$corner_x + $east_shift}]

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# SRAM COLUMNS
# Columns 0 and 1 hold banks 0 and 1 and face each other across the pin channel. Column 2 stands back
# to back with column 1 and faces the spine's east channel.
set sram_master [[ord::get_db] findMaster fakeram_256x64]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set sram_gap 1.0 ;# to the south-west tiles
# Stacked SRAMs stand six M4 tracks apart. Abutted, the lowest pin of the upper SRAM sits 48 nm above
# the lower SRAM's M4 obstruction, and the router could not leave that pin without a spacing error.
set sram_stack_gap 0.288
set sram_column_x [list \
  [expr {$spine_west + $sram_gap}] \
  [expr {$spine_west + $sram_gap + $sram_width + $::env(TOP_PIN_CHANNEL)}] \
  [expr {$spine_west + $sram_gap + 2 * $sram_width + $::env(TOP_PIN_CHANNEL)}]]

# M5 STRAPS
# Each grid's M5 straps come as a VSS and VDD pair: VSS centred on the offset, VDD one spacing east.
# The core grid counts from the die's west edge, the SRAM grid from each SRAM's west edge. The power
# grid and the pin placer both read these, so that no pin lands below a strap.
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set core_m5_pitch 5.4
set core_m5_offset 0.3
set sram_m5_pitch 2.16
set sram_m5_offset 1.08
# M1 and M2 rails lie on every row boundary, and the straps' via stacks put M3 and M4 pads on them.
set row_height 0.27
