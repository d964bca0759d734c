set corner $::env(VIEWS_CORNER)
set stage $::env(VIEWS_STAGE)
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)

# DESIGN AND ONE CORNER
# Each corner is written in a session of its own. With both loaded, the fast view would take the slow
# corner's clock-to-output and hide hold misses at the top.
define_corners $corner
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $file
}
read_db $results/$stage.odb

# CONSTRAINTS
# TILE_VIEWS is set by the make target, so the SDC leaves out the clock port's driving cell, which
# write_timing_model would otherwise count into every arc.
if {![info exists ::env(TILE_VIEWS)]} {
  utl::error FLW 201 "TILE_VIEWS must be set, so that the clock port has no driving cell"
}
set ::clock_tree_built 1
source $::env(TILE_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# PARASITICS
# The routed tile is read with the SPEF that the final report extracted. Annotated straight from
# extract_parasitics in this session, high-fanout nets carried about a quarter less capacitance, and
# setup and clock latency read 70 and 37 ps better than from the SPEF. Early views use the global
# route's guides, or placement estimates with the tree's own wire figure.
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "6_final"} {
  read_spef $results/6_final.spef
} elseif {$stage eq "5_1_grt"} {
  read_guides $results/route.guide
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M4
  estimate_parasitics -placement
}

# INSERTION DELAY
set latency [mean_clock_arrival clk]
utl::info FLW 202 [format "Mean register clock arrival at %s: %.1f ps" $corner $latency]

# VIEWS
# The outputs' load is the consumer's, and write_timing_model counts the SDC's 5 fF into every entry of
# the output tables on top of each entry's own load (drain_data[11] read 305.5 ps at 5 fF against 287.8
# ps in the tile's own timing).
set_load 0 [all_outputs]
write_timing_model -library_name mxu_tile_$corner -cell_name mxu_tile $views/mxu_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/mxu_tile.lef
}

set channel [open $views/insertion_delay_$corner.txt w]
puts $channel [format "%s %s %.1f" $corner $stage $latency]
close $channel
