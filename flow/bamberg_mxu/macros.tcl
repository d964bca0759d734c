source $::env(TOP_SCRIPTS)/grid.tcl

# TILE PLACES
# Tile t = 4r + c holds outputs of tile row r and tile column c. The places, as (column, row) of the
# grid, follow two rules:
#   - the south-west quarter holds the diagonal tiles (r, r) at column r mod 2, row r div 2
#   - the south-east quarter holds the tiles with r < c in tile order, west to east, south row first,
#     and tile (c, r) sits in the north-west quarter at the place turned by 180 degrees about the
#     inner corner, so a tile and its transpose are equally far from the spine
#
#   row 3   12  8  4 | notch
#   row 2   14 13  9 |
#   row 1   10 15  spine  6  7 11
#   row 0    0  5  spine  1  2  3
set tile_places {
  0 {0 0}  5 {1 0} 10 {0 1} 15 {1 1}
  1 {3 0}  2 {4 0}  3 {5 0}  6 {3 1}  7 {4 1} 11 {5 1}
  4 {2 3}  8 {1 3} 12 {0 3}  9 {2 2} 13 {1 2} 14 {0 2}
}

# Rows 0 and 2 keep the pins north and rows 1 and 3 are mirrored, so every tile faces the pin channel
# at y = p or y = 3p. The south-east tiles sit flush with the east edge, which widens the spine to
# t + 3c.
set tiles_placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mxu_tile"} {
    continue
  }
  if {![regexp {^u_tile_(\d+)$} [$inst getName] -> number]} {
    utl::error FLW 320 "Tile instance [$inst getName] is not named u_tile_N."
  }
  lassign [dict get $tile_places $number] column row
  set x [expr {$column * $pitch + ($column >= 3 ? $east_shift : 0)}]
  # place_macro snaps to the 48 nm M5 track grid. East tiles are rounded down, or the easternmost
  # would end 24 nm beyond the die.
  if {$column >= 3} {
    set x [expr {floor($x / 0.048 + 1e-6) * 0.048}]
  }
  set y [expr {$base_y + $row * $pitch}]
  set orientation [expr {$row % 2 == 0 ? "R0" : "MX"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  incr tiles_placed
}

# SRAM PLACES
# SRAM 4 * bank + k, k = 2 * buffer + half, stands in column bank at place k from the south edge,
# for k = 0 to 2. SRAMs with k = 3 share column 2, bank 0 at the south edge. The top place of column 2
# is left free for the operand swap and the gather select.
set srams_placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {![regexp {^u_sram_(\d+)[./]} [$inst getName] -> number]} {
    utl::error FLW 321 "SRAM instance [$inst getName] is not inside u_sram_N."
  }
  set bank [expr {$number / 4}]
  set k [expr {$number % 4}]
  if {$k < 3} {
    set column $bank
    set row $k
  } else {
    set column 2
    set row $bank
  }
  # The pins are on the west edge, so columns 0 and 2 are mirrored to face east.
  set orientation [expr {$column == 1 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list [lindex $sram_column_x $column] \
    [expr {$base_y + $row * ($sram_height + $sram_stack_gap)}]] -orientation $orientation
  incr srams_placed
}

if {$tiles_placed != 16 || $srams_placed != 8} {
  utl::error FLW 322 "Placed $tiles_placed tiles and $srams_placed SRAMs, expected 16 and 8."
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
