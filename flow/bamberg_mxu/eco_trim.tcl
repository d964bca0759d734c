# THRESHOLD TRIM OF THE ROUTED ECO
# The ECO's repairs are judged before its route: nets that it changes are timed on estimates, or on the
# extracted wires that they had before. In the tenth routed top, that left two misses that only the
# routed wires showed. The clock-slew buffer eco_clock_014115 stood 95 um from its driver, and its
# input wire took 38.5 ps at SS, which put u_sram_1/enable_q 71.5 ps after the registers' mean where
# the ECO had read at most 55.3 (at most 62.5). Four SRAM data registers were 0.1 to 3.8 ps short of
# hold at FF, where the ECO had read at least 5.1 ps of slack: the net into the worst one had driven
# 23.3 fF before the ECO and 15.3 fF after it.
# This session reads the ECO's routed database with the SPEF extracted from it (eco_route.tcl), and
# mends port register skew, hold and setup by threshold swaps only. The LVT, RVT and SLVT views of a
# cell share footprint and pins (vt_swap.tcl), so no wire changes and the SPEF stays that of the
# database. It writes the database that the finishing stage reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_routed.odb 5_route.sdc
source $::env(TOP_SCRIPTS)/layer_rc.tcl
source $::env(TOP_SCRIPTS)/eco_common.tcl
set_propagated_clock [all_clocks]
read_parasitics $::env(RESULTS_DIR)/5_4_eco_after.spef
set ::clock_tree_built 1
source $::env(TOP_SDC)
report_state "Before the threshold trim"

# PORT REGISTER SKEW
# As in the ECO (eco.tcl), 7.5 ps inside the limit, now on the routed wires.
source $::env(TOP_SCRIPTS)/port_skew.tcl
foreach clock {clk ring_clk} {
  set limit [expr {0.05 * [sta::time_sta_ui [[sta::find_clock $clock] period]]}]
  repair_port_skew $clock $limit [expr {$limit - 7.5}]
}

# HOLD
# Hold at FF read the same here as in sign-off in the tenth routed top (-3.8 ps in both), so a margin of
# 3 ps is asked for; setup is kept at 10 ps where it has that.
source $::env(TOP_SCRIPTS)/hold_swap.tcl
swap_vt_for_hold 3 10 200

# SETUP
source $::env(TOP_SCRIPTS)/vt_swap.tcl
swap_vt_for_setup 10 200

report_state "After the threshold trim"
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 10 -format end
write_db $::env(RESULTS_DIR)/5_route.odb
