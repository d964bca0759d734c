# ROUTING OF THE ECO
# Routes the database that eco.tcl wrote after its repairs, in a session of its own: the router keeps
# its own copy of the design from one call to the next in a session.
# Only the changed nets lost their wires, and the router works around the rest, as the flow's own
# route does after antenna repair. On the routed tile, 36 new buffers routed so in 13 minutes on four
# threads with no violation left (the tile's whole route takes 51 minutes on eight). Should the
# incremental route leave violations, every signal net is routed again from its guide.
# A note on an earlier version: the ECO then ran extract_parasitics in its session before routing, and
# the router then routed every net again over its old wires (509,000 violations after the first
# iteration); the extraction runs in a session of its own (eco_extract.tcl).
# Unchanged wires that the flow's router cut inside a pin of their own net stop an incremental route
# with DRT-1231 (split_pins.tcl says why). Earlier builds routed again, in a second session, the one
# net that the first session stopped at. Those nets are now found before the route and routed again
# from their guides, and any stop of the router fails the ECO.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_route.sdc
source $::env(TOP_SCRIPTS)/layer_rc.tcl
source $::env(TOP_SCRIPTS)/eco_common.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(TOP_SDC)

set changed_file $::env(RESULTS_DIR)/5_4_eco_changed.txt
if {![file readable $changed_file]} {
  utl::error FLW 356 "The ECO's file $changed_file is missing."
}
set channel [open $changed_file]
set changed [string trim [read $channel]]
close $channel
if {![string is integer -strict $changed]} {
  utl::error FLW 357 "5_4_eco_changed.txt holds no count of changed nets: '$changed'."
}

# NETS CUT INSIDE A PIN
# Their wires are removed, so that the router routes them from their guides.
source $::env(TOP_SCRIPTS)/split_pins.tcl
set reroute {}
foreach cut [split_pins::find $block] {
  lassign $cut name pin x y layer
  utl::report [format "Wire of %s cut inside pin %s at (%.3f, %.3f) um on %s; routed again from its guide" \
    $name $pin [expr {$x / 1000.0}] [expr {$y / 1000.0}] $layer]
  if {$name ni $reroute} {
    lappend reroute $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
utl::report "Unchanged nets routed again from their guides, their wires cut inside a pin: [llength $reroute]"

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

proc route_eco {report} {
  detailed_route {*}[route_args $report]
}

if {$changed > 0 || [llength $reroute] > 0} {
  set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  route_eco $report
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
    route_eco $report
    utl::report "Violations after the full route: [route_violations $report]"
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written before the extraction, because extract_parasitics drops the router's
# patches: written after it, the top lost 12,699 M2 minimum-area patches, which sign-off's routing
# check reported. The threshold trim (eco_trim.tcl) reads it with this extraction.
write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
read_parasitics $::env(RESULTS_DIR)/5_4_eco_after.spef
report_state "After the ECO"
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 10 -format end
