# The tile's clock tree and repair margins (included by config.mk).

# Hold is repaired to 20 ps. With 10, the routed tile kept 3 ps at FF on the gated shadow registers'
# scan inputs, less than the 4 to 6 ps that flat timing at the top takes from hold inside a block.
export HOLD_SLACK_MARGIN = 20

# CLOCK TREE
# The port budgets count from the tree's mean arrival, so the SDC is read again once the tree is built.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/mxu_tile/pre_cts.tcl
export POST_CTS_TCL = $(TILE_SCRIPTS)/post_cts.tcl
