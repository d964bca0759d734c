source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(TOP_SCRIPTS)/layer_rc.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# PARASITICS
# The routed wires were extracted in a session of their own (eco_extract.tcl); see eco_common.tcl.
source $::env(TOP_SCRIPTS)/eco_common.tcl
read_parasitics $::env(RESULTS_DIR)/5_4_eco_before.spef

# PORT BUDGETS
# The SDC written before routing counts the port budgets from the register that was nearest the mean
# arrival when the tree was built. The SDC is read again on the extracted wires, as sign-off reads it,
# so that the budgets count from the routed tree's mean. Read as written, it made the ECO see the reset
# input's hold met at registers clocked late, where sign-off found it 38 ps short.
set ::clock_tree_built 1
source $::env(TOP_SDC)

report_state "Before the ECO"

# NET SNAPSHOT
# A net is unchanged only if its pins are the same pins of cells of the same footprint at the same
# places. A cell's LVT, RVT and SLVT views share one footprint, so a threshold swap changes no net.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]:[footprint [[$inst getMaster] getName]]"
    }
    foreach bterm [$net getBTerms] {
      lappend members [$bterm getName]
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}
set before [net_pins]

# REPAIR
# Hold buffers added at global routing drove long network nets, which left slew misses, and a few
# hold misses remained. Slew is repaired first, then hold.
remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# The HB delay cells stay barred until hold repair: given them, repair_design split long nets with
# HB1xp67 cells, and twelve of those drove 80 to 100 um wires at up to 446 ps of slew (at most 320).
set_dont_use $::env(DONT_USE_CELLS)
# The ECO mends only misses on the extracted wires: a route that meets the limits is left as it is,
# and the flow's margins were spent before routing. Slew is repaired 20% under the limit, because the
# new buffers' wires are estimated: with no margin, one that the ECO added drove 505 ps of slew once
# routed (at most 320). repair_timing mends hold with no margin. Given 5 ps, it put an HB4 delay cell
# on the reset input's net ahead of the network's reset logic (155 ps at SS once routed): the ECO judged
# setup at 1.3 ps, and the routed paths through the cell were 51.1 ps short at SS. The margin of 5 ps is given only to the delay
# cells in front of single endpoints with 150 ps of setup to spare (hold_cells.tcl): this session loads
# two corners and takes the register nearest the mean at both as the port budgets' reference, where
# sign-off takes one for each corner, and in the fourth run the ECO saw -1.9 ps of hold where
# sign-off found -4.2 ps at FF.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 0
set ::env(HOLD_SLACK_MARGIN) 0
set hold_cell_margin 5
global_route -start_incremental

# CLOCK SINK SLEW
# Tree nets whose buffer sinks break the slew limit get a buffer beside those sinks (clock_slew.tcl),
# before data repair, because it moves the clock arrival of the registers behind them.
source $::env(TOP_SCRIPTS)/clock_slew.tcl
repair_clock_sink_slew 320 eco_clock
utl::report "Register clock nets repaired for slew: [repair_register_clock_slew 60 BUFx8_ASAP7_75t_L eco_clock_register]"

# PORT REGISTER SKEW
# Port registers must be clocked within 5% of the period of the registers' mean (the sign-off limit).
# Leaf buffers of port registers more than 7.5 ps inside that limit take a faster or slower threshold
# twin (port_skew.tcl), before hold repair, which then sees the new arrivals.
source $::env(TOP_SCRIPTS)/port_skew.tcl
foreach clock {clk ring_clk} {
  set limit [expr {0.05 * [sta::time_sta_ui [[sta::find_clock $clock] period]]}]
  repair_port_skew $clock $limit [expr {$limit - 7.5}]
}

repair_design_helper
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing_helper -hold


# Only new and resized cells are legalized: the rest stay LOCKED, so their routed nets keep their pins.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set free 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    incr free
  }
}
utl::report "Cells added or resized, free to move: $free; cells locked: [llength $locked]"
detailed_placement

# LEFTOVER HOLD MISSES
source $::env(TOP_SCRIPTS)/hold_cells.tcl
insert_hold_cells eco_hold $hold_cell_margin
detailed_placement
# Endpoints fed by a tile take a delay cell below 20 ps of hold (tile_hold.tcl).
source $::env(TOP_SCRIPTS)/tile_hold.tcl
if {[insert_tile_hold_cells eco_tile_hold 20] > 0} {
  detailed_placement
}
# New delay cells with loads more than 40 um away get a buffer for those loads (far_loads.tcl).
source $::env(TOP_SCRIPTS)/far_loads.tcl
if {[buffer_far_delay_cell_loads $masters 40 BUFx4_ASAP7_75t_R eco_far] > 0} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# SETUP
# Paths still short of setup take SLVT cells where that keeps hold (vt_swap.tcl). The swaps come last,
# once the clock and hold repairs have set the arrivals, and change no placement.
source $::env(TOP_SCRIPTS)/vt_swap.tcl
# Setup is brought to 10 ps where swaps can do it, because routing the changed nets moves it by a few.
set swaps [swap_vt_for_setup 10 200]
global_route -end_incremental

# CHANGED NETS
set after [net_pins]
set changed 0
dict for {name members} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $members} {
    incr changed
  }
}
utl::report "Nets whose pins changed: $changed"

# WIRES OF THE CHANGED NETS
# Only the changed nets lose their wires; the router works around the rest (eco_route.tcl).
set destroyed 0
dict for {name members} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $members} {
    continue
  }
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::report "Changed nets whose wires were removed: $destroyed"

# The routing runs in a session of its own on this database (eco_route.tcl), so that the router does
# not start from the copy of the design that an earlier call in this session left it.
set channel [open $::env(RESULTS_DIR)/5_4_eco_changed.txt w]
puts $channel $changed
close $channel
write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
