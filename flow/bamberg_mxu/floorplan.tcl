# SCAN FLOPS
source $::env(SHARED_SCRIPTS)/scan_swap.tcl

# The swap makes every flop anew, which strips the old flops from the crossing exceptions and leaves
# them covering every path from clk or ring_clk. The timer's constraints are cleared and read again.
sta::clear_sta
source $::env(TOP_SDC)

source $::env(TOP_SCRIPTS)/grid.tcl

# NOTCH
# The vector unit owns the north-east quarter. It is blocked for cells and for every routing layer,
# so neither signals nor the grid can enter it.
set notch [list $corner_x $corner_y $die_width $die_height]
create_blockage -region $notch
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    create_obstruction -region $notch -layer [$layer getName]
  }
}

# CHANNELS
# Vertical channels, the gap between the back-to-back rows 1 and 2 and the north margin carry wires
# and repeaters only. They are soft blocked, so the global placer keeps logic out while repair may still
# buffer there. The pin channels at y = p and y = 3p stay open for the network registers. A density
# cap on them would be taken as a hard blockage by the detailed placer.
set strip_bottom [expr {$base_y + $pitch + $tile_side}]
set soft_blocked [list \
  [list $tile_side 0 $pitch $die_height] \
  [list [expr {$pitch + $tile_side}] $corner_y [expr {2 * $pitch}] $die_height] \
  [list [expr {2 * $pitch + $tile_side}] $corner_y $corner_x $die_height] \
  [list [expr {4 * $pitch + $east_shift - $channel}] 0 [expr {4 * $pitch + $east_shift}] $strip_bottom] \
  [list [expr {5 * $pitch + $east_shift - $channel}] 0 [expr {5 * $pitch + $east_shift}] $strip_bottom] \
  [list 0 $strip_bottom $spine_west [expr {$base_y + 2 * $pitch}]] \
  [list 0 [expr {$base_y + 3 * $pitch + $tile_side}] $corner_x $die_height]]
foreach area $soft_blocked {
  create_blockage -region $area -soft
}

source $::env(TOP_SCRIPTS)/pins.tcl
