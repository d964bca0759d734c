BLOCK_MARGIN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# BLOCK VIEW MARGIN
# The block's port paths in a context of one register a port, timed with the hand-off views and flat from
# the sign-off runs, at SS and FF. The report gives the margin that a user of the views needs.
BLOCK_MARGIN_TOP ?= $(BLOCK_MARGIN_ROOT)/build/signoff/bamberg_mxu
BLOCK_MARGIN_TILE ?= $(BLOCK_MARGIN_ROOT)/build/signoff/mxu_tile
BLOCK_MARGIN_VIEWS ?= $(BLOCK_MARGIN_ROOT)/build/views/bamberg_mxu
BLOCK_MARGIN_SDC ?= $(BLOCK_MARGIN_ROOT)/constraints/bamberg_mxu.func.sdc
BLOCK_MARGIN_OUT ?= $(BLOCK_MARGIN_ROOT)/build/flat/block_margin
BLOCK_MARGIN_OPTIONS ?=

.PHONY: block-margin

block-margin:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(BLOCK_MARGIN_ROOT)/scripts/block_margin.py \
	    --top-netlist $(BLOCK_MARGIN_TOP)/layout/final.v \
	    --top-spef-ss $(BLOCK_MARGIN_TOP)/parasitics/SS.spef \
	    --top-spef-ff $(BLOCK_MARGIN_TOP)/parasitics/FF.spef \
	    --tile-netlist $(BLOCK_MARGIN_TILE)/layout/final.v \
	    --tile-spef-ss $(BLOCK_MARGIN_TILE)/parasitics/SS.spef \
	    --tile-spef-ff $(BLOCK_MARGIN_TILE)/parasitics/FF.spef \
	    --view-ss $(BLOCK_MARGIN_VIEWS)/bamberg_mxu_slow.lib \
	    --view-ff $(BLOCK_MARGIN_VIEWS)/bamberg_mxu_fast.lib \
	    --sdc $(BLOCK_MARGIN_SDC) \
	    --out $(BLOCK_MARGIN_OUT) $(BLOCK_MARGIN_OPTIONS)
