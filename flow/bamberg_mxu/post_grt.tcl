# HOLD AFTER GLOBAL ROUTE
# The flow's hold repair at global route left network scan inputs fed from a tile's scan_out short of
# hold (RSZ-0064; 38 ps at the slow and fast corners' worst). Those endpoints get delay cells here, with
# the global route's parasitics and the flow's hold margin, and the guides are written again for the
# nets that changed.
source $::env(TOP_SCRIPTS)/hold_cells.tcl
unset_dont_use [get_lib_cells */HB*xp67*]
estimate_parasitics -global_routing
global_route -start_incremental
set added [insert_hold_cells grt_hold [expr {$::env(HOLD_SLACK_MARGIN) * 1.0}]]
if {$added > 0} {
  detailed_placement
}
global_route -end_incremental
estimate_parasitics -global_routing
utl::report "After the delay cells: hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
  setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
write_guides $::env(RESULTS_DIR)/route.guide
