# The tile's clock tree and repair margins (included by config.mk).

# REPAIR MARGINS
# Hold is repaired to 12 ps. The routed tile reads about 5 ps less hold at FF in sign-off than the repair
# leaves (14.8 ps after a repair to 20), and flat timing at the top has taken up to 6 ps more from
# hold inside a tile. The gated shadow registers, whose late clock once set a margin of 20, now arrive
# with the rest.
export HOLD_SLACK_MARGIN = 12

# CLOCK TREE
# The port budgets count from the tree's mean arrival, so the SDC is read again once the tree is built.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/mxu_tile/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/mxu_tile/post_cts.tcl
# Leaves are BUFx8 for up to 16 registers within 20 um (about 16 fF with their wire, 42 ps of slew at
# SS), the trunk is BUFx8 and BUFx12f, and the root is a BUFx8, which every gated net's own tree then
# takes as well. The stock choice of BUFx24 leaves and BUFx16f roots spent half the tree's power
# inside those cells.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
    -sink_clustering_buffer BUFx8_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx8_ASAP7_75t_L -balance_levels -repair_clock_nets
# A clock gate drives its leaves itself (flow/mxu_tile/clock_gates.tcl). ICGx3 puts the gated registers
# within 1 ps of the free ones at SS after the tree, where ICGx2 leaves them 3.6 ps late.
export TILE_CLOCK_GATE = ICGx3_ASAP7_75t_R

# POWER RECOVERY
# Paths keep 40 ps over the sign-off check as global route estimates them, because routing took 30 ps
# of setup at SS from the global route's figure (108.3 ps estimated, 78.5 ps signed off).
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/mxu_tile/post_grt.tcl
export TILE_RECOVER_MARGIN = 40
