# ROUTING OF THE ECO
# Routes the database that eco.tcl wrote after its repairs, in a session of its own: the router keeps
# its own copy of the design from one call to the next in a session, so an attempt that stopped on an
# error is made again in a new session from the same database (flow/bamberg_mxu.mk).
# Only the changed nets lost their wires, and the router works around the rest, as the flow's own
# route does after antenna repair. On the routed tile, 36 new buffers routed so in 13 minutes on four
# threads with no violation left (the tile's whole route takes 51 minutes on eight). Should the
# incremental route leave violations, every signal net is routed again from its guide.
# A note on an earlier version: the ECO then ran extract_parasitics in its session before routing, and
# the router then routed every net again over its old wires (509,000 violations after the first
# iteration); the extraction runs in a session of its own (eco_extract.tcl).
# An incremental route once stopped in its third iteration with "Pin u_gather/res_data\[127\]$_DFF_P_/D
# does not have access point" (DRT-1231). That pin's net was unchanged and kept its old wire, and the
# router stops when a net's wire reaches one of its pins inside a router window that holds none of that
# pin's access points. The net of such a pin is added to 5_4_eco_reroute.txt and this session fails;
# the next attempt removes the wires of every net in that list too, so they are routed from their
# guides.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_route.sdc
source $::env(TOP_SCRIPTS)/layer_rc.tcl
source $::env(TOP_SCRIPTS)/eco_common.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(TOP_SDC)

proc read_words {file} {
  if {![file readable $file]} {
    utl::error FLW 356 "The ECO's file $file is missing."
  }
  set channel [open $file]
  set words [read $channel]
  close $channel
  return $words
}
set changed [string trim [read_words $::env(RESULTS_DIR)/5_4_eco_changed.txt]]
if {![string is integer -strict $changed]} {
  utl::error FLW 357 "5_4_eco_changed.txt holds no count of changed nets: '$changed'."
}

# NETS ROUTED AGAIN IN FULL
set reroute_file $::env(RESULTS_DIR)/5_4_eco_reroute.txt
set reroute [read_words $reroute_file]
foreach name $reroute {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 354 "Net $name of 5_4_eco_reroute.txt is not in the design."
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "Unchanged nets routed again in full after an earlier attempt: [llength $reroute]"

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

# One call of the router. A stop on a pin without an access point adds that pin's net to the list and
# fails the session; any other error fails it as it is.
proc route_eco {report reroute_file} {
  if {![catch {tee -variable output [list detailed_route {*}[route_args $report]]} message]} {
    return
  }
  if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
    error $message
  }
  set slash [string last / $pin]
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 358 "The router stopped at $pin, whose instance is not in the design."
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 359 "The router stopped at $pin, which is no connected pin."
  }
  set name [[$iterm getNet] getName]
  set channel [open $reroute_file a]
  puts $channel $name
  close $channel
  utl::error FLW 355 "The router stopped at $pin, which had no access point in a router window;\
    its net $name is routed again in full in the next attempt."
}

if {$changed > 0 || [llength $reroute] > 0} {
  set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  route_eco $report $reroute_file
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
    route_eco $report $reroute_file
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
