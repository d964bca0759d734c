# GATED BRANCHES
source $::env(PROJECT_ROOT)/flow/mxu_tile/clock_gates.tcl
rebalance_clock_gates $::env(TILE_CLOCK_GATE)

# REPAIR
source $::env(TILE_SCRIPTS)/post_cts.tcl
