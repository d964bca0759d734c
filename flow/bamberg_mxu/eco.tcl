source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(TOP_SCRIPTS)/layer_rc.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# PARASITICS
# The routed wires were extracted in a session of their own (eco_extract.tcl), so that this database
# keeps the router's patches. The SPEF is read for both corners; new nets get estimates from their
# global routes.
proc read_parasitics {spef} {
  if {![file readable $spef]} {
    utl::error FLW 351 "The ECO's SPEF $spef is missing."
  }
  foreach scene [get_scenes *] {
    read_spef -corner $scene $spef
  }
}
read_parasitics $::env(RESULTS_DIR)/5_4_eco_before.spef

# PORT BUDGETS
# The SDC written before routing counts the port budgets from the register that was nearest the mean
# arrival when the tree was built. The SDC is read again on the extracted wires, as sign-off reads it,
# so that the budgets count from the routed tree's mean. Read as written, it made the ECO see the reset
# input's hold met at registers clocked late, where sign-off found it 38 ps short.
set ::clock_tree_built 1
source $::env(TOP_SDC)

proc report_state {label} {
  utl::report "$label: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}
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

# ROUTING
# Only the changed nets lose their wires, and the router works around the rest, as the flow's own
# route does after antenna repair. On the routed tile, 36 new buffers routed so in 13 minutes on four
# threads with no violation left (the tile's whole route takes 51 minutes on eight). Should the
# incremental route leave violations, every signal net is routed again from its guide.
# A note on an earlier version: the ECO then ran extract_parasitics in this session before routing, and
# the router then routed every net again over its old wires (509,000 violations after the first
# iteration); the extraction now runs in a session of its own.
proc route_args {report} {
  set args [list -output_drc $report -verbose 1]
  append_env_var args dbProcessNode -db_process_node 1
  append_env_var args OR_SEED -or_seed 1
  append_env_var args OR_K -or_k 1
  append_env_var args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  return $args
}

# The router's report lists each violation it leaves; a missing report counts as a failure.
proc route_violations {report} {
  if {![file readable $report]} {
    utl::error FLW 352 "The router wrote no report $report."
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

if {$changed > 0} {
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
  set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  detailed_route {*}[route_args $report]
  set left [route_violations $report]
  utl::report "Violations after the incremental route: $left"
  if {$left > 0} {
    set destroyed 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    utl::report "Signal nets routed again from their guides: $destroyed"
    detailed_route {*}[route_args $report]
    utl::report "Violations after the full route: [route_violations $report]"
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written before the extraction, because extract_parasitics drops the router's
# patches: written after it, the top lost 12,699 M2 minimum-area patches, which sign-off's routing
# check reported.
write_db $::env(RESULTS_DIR)/5_route.odb

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
read_parasitics $::env(RESULTS_DIR)/5_4_eco_after.spef
report_state "After the ECO"
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 10 -format end
