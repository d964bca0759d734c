# POWER RECOVERY
# Cells on paths with setup slack are sized down or given a higher threshold. The resizer keeps each
# path above its own fixed 10 ps, so the clock's setup uncertainty is raised by TILE_RECOVER_MARGIN
# for the recovery and the SDC is read again after it. Every path then keeps that margin over the
# sign-off check as the global route estimates it.
set sdc_text [read [open $::env(TILE_SDC)]]
if {![regexp {set_clock_uncertainty -setup ([0-9.]+) \[get_clocks clk\]} $sdc_text -> uncertainty]} {
  utl::error FLW 210 "No setup uncertainty for clk in $::env(TILE_SDC)."
}
set margin $::env(TILE_RECOVER_MARGIN)

estimate_parasitics -global_routing
utl::report "Before recovery: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

global_route -start_incremental
set_clock_uncertainty -setup [expr {$uncertainty + $margin}] [get_clocks clk]
repair_timing -recover_power 100 -verbose
set ::clock_tree_built 1
source $::env(TILE_SDC)
set_propagated_clock [all_clocks]

# SLEW AFTER RECOVERY
# The recovery sizes drivers down without looking at slew. Without this repair, 210 pins of the routed
# tile were over the 320 ps limit at SS, up to 571 ps.
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
utl::report "After recovery with $margin ps: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
write_guides $::env(RESULTS_DIR)/route.guide
