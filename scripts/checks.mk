CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

.PHONY: reset-xcheck scan-shift-tile scan-shift-top

# RESET
reset-xcheck:
	FLOW_HOME=$(FLOW_HOME) $(CHECKS_ROOT)/scripts/reset_xcheck.sh

# SCAN SHIFT
# The newest stitched netlist is used, the routed one once it exists and the placed database
# before that. A missing file makes the check fail.
SCAN_TILE_RESULTS = $(CHECKS_ROOT)/build/mxu_tile/results/asap7/mxu_tile/base
SCAN_TOP_RESULTS = $(CHECKS_ROOT)/build/bamberg_mxu/results/asap7/bamberg_mxu/base
SCAN_TILE_NETLIST ?= $(firstword $(wildcard $(SCAN_TILE_RESULTS)/6_final.v) $(SCAN_TILE_RESULTS)/3_place.odb)
SCAN_TOP_NETLIST ?= $(firstword $(wildcard $(SCAN_TOP_RESULTS)/6_final.v) $(SCAN_TOP_RESULTS)/3_place.odb)
SCAN_SHIFT = FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py

scan-shift-tile:
	$(SCAN_SHIFT) --top mxu_tile --chains 4 --max-length 1024 --netlist $(SCAN_TILE_NETLIST)

# Top chains 0 to 15 run through the tiles, so the tile netlist is read with the top.
scan-shift-top:
	$(SCAN_SHIFT) --top bamberg_mxu --chains 17 --max-length 4096 --timeout 14400 \
	    --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_TILE_NETLIST) \
	    --model $(CHECKS_ROOT)/tb/models/fakeram_256x64.sv
