set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)

# DESIGN AND ONE CORNER
# Each corner is written in a session of its own. With both loaded, the fast view would take the slow
# corner's clock-to-output.
define_corners $corner
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $file
}
read_db $results/6_final.odb

# CONSTRAINTS
# TOP_VIEWS is set by the make target, so the SDC leaves out the clock ports' driving cell.
if {![info exists ::env(TOP_VIEWS)]} {
  utl::error FLW 341 "TOP_VIEWS must be set, so that the clock ports have no driving cell"
}
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Shift mode holds the scan enable at 1. Its view times the scan enable as data, so that the chip can
# time its changes at the shift clock.
foreach port $::env(VIEWS_TIMED_PORTS) {
  unset_case_analysis [get_ports $port]
}

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOP_SCRIPTS)/layer_rc.tcl
read_spef $results/6_final.spef

# VIEWS
# These are the raw models. The hand-off views are made from them by scripts/block_views.py.
write_timing_model -library_name bamberg_mxu_${mode}_$corner -cell_name bamberg_mxu \
  $views/bamberg_mxu_${mode}_$corner.lib
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/bamberg_mxu.lef
}
