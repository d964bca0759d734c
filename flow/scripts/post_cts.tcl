# PORT BUDGETS AFTER THE TREE
# at_mean_arrival gives the reference pin only once the tree is built, so the constraints are read again
# before repair. The flow has unset SDC_FILE by now.
set ::clock_tree_built 1
source $::env(TILE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
