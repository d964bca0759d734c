BLOCK_MARGIN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# BLOCK VIEW MARGIN
# The block's port paths in a context of one register a port, timed with the hand-off views and flat from
# the sign-off runs, at SS, TT and FF. It fails when a port reads more slack with the views than flat.
# BLOCK_MARGIN_VIEWS names a view for each corner, CORNER=FILE or CORNER=LATE,EARLY; the default is the
# hand-off views of the mode.
BLOCK_MARGIN_TOP ?= $(BLOCK_MARGIN_ROOT)/build/signoff/bamberg_mxu
BLOCK_MARGIN_TILE ?= $(BLOCK_MARGIN_ROOT)/build/signoff/mxu_tile
BLOCK_MARGIN_MODE ?= func
BLOCK_MARGIN_DIR ?= $(BLOCK_MARGIN_ROOT)/build/views/bamberg_mxu
BLOCK_MARGIN_VIEWS ?= $(foreach corner,SS:slow TT:typical FF:fast,$(word 1,$(subst :, ,$(corner)))=$(BLOCK_MARGIN_DIR)/bamberg_mxu_$(BLOCK_MARGIN_MODE)_$(word 2,$(subst :, ,$(corner)))_late.lib,$(BLOCK_MARGIN_DIR)/bamberg_mxu_$(BLOCK_MARGIN_MODE)_$(word 2,$(subst :, ,$(corner)))_early.lib)
BLOCK_MARGIN_SDC ?= $(BLOCK_MARGIN_ROOT)/constraints/bamberg_mxu.$(BLOCK_MARGIN_MODE).sdc
BLOCK_MARGIN_OUT ?= $(BLOCK_MARGIN_ROOT)/build/flat/block_margin/$(BLOCK_MARGIN_MODE)
BLOCK_MARGIN_OPTIONS ?=

# Shift mode holds the scan enable at 1, and the chip times its changes at the shift clock, so the shift
# views and this check time it as data.
BLOCK_MARGIN_TIMED_shift = --timed scan_en=clk

.PHONY: block-margin

block-margin:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(BLOCK_MARGIN_ROOT)/scripts/block_margin.py \
	    --mode $(BLOCK_MARGIN_MODE) $(BLOCK_MARGIN_TIMED_$(BLOCK_MARGIN_MODE)) \
	    --top-netlist $(BLOCK_MARGIN_TOP)/layout/final.v \
	    --top-spef-ss $(BLOCK_MARGIN_TOP)/parasitics/SS.spef \
	    --top-spef-tt $(BLOCK_MARGIN_TOP)/parasitics/TT.spef \
	    --top-spef-ff $(BLOCK_MARGIN_TOP)/parasitics/FF.spef \
	    --tile-netlist $(BLOCK_MARGIN_TILE)/layout/final.v \
	    --tile-spef-ss $(BLOCK_MARGIN_TILE)/parasitics/SS.spef \
	    --tile-spef-tt $(BLOCK_MARGIN_TILE)/parasitics/TT.spef \
	    --tile-spef-ff $(BLOCK_MARGIN_TILE)/parasitics/FF.spef \
	    $(addprefix --view ,$(BLOCK_MARGIN_VIEWS)) \
	    --sdc $(BLOCK_MARGIN_SDC) \
	    --out $(BLOCK_MARGIN_OUT) $(BLOCK_MARGIN_OPTIONS)
