# The top's settings from the clock tree stage on (included by config.mk).

# REPAIR MARGINS
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# CLOCK TREE
# The port budgets count from the tree's mean arrival, so the SDC is read again once the tree is built.
export SKIP_CTS_REPAIR_TIMING = 1
# Macro sinks are clustered two at most within 20 um, so each tile clock pin gets a leaf buffer of
# its own. Clustered in fours over up to 153 um, a leaf net drove five tile clock pins over 89 fF of
# wire, and global routing gave them 185 ps of wire delay and 557 ps of slew, which left hold misses
# at the tiles' operand inputs. A cluster size of 1 left the macro tree with no sinks at all.
# Register sinks are clustered ten at most within 30 um, and tree wires get a buffer every 50 um. With
# the tool's own choice (20 sinks, 50 um) one leaf drove registers 137 um apart, and tree buffers in the
# channels drove leaves up to 86 um away: clock pins saw up to 147 ps of slew at TT against 60, and port
# registers on those branches arrived 109 ps after the mean against 62.5.
# Leaves are BUFx8 (10 registers within 30 um, about 15 fF with their wire), and the root, the
# repeaters every 50 um and each gated net's own root are BUFx12f. The tree builder takes the root
# buffer for the repeaters and the gated roots too, so with the stock BUFx24 the whole tree was BUFx24
# (736 cells). At global route with default activity this halves the tree's power at TT (5.19 to 2.77
# mW), takes the clock slew estimate from 130 to 78 ps and hold cells from 2,427 to 1,552, with the
# register arrivals spread over 112 ps at SS against 106.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 30 \
    -distance_between_buffers 50 -repair_clock_nets -macro_clustering_size 2 -macro_clustering_max_diameter 20 \
    -sink_clustering_buffer BUFx8_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(TOP_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_SCRIPTS)/post_cts.tcl

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/pre_grt.tcl
