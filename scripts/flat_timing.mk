FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

.PHONY: flat-timing

# FLAT TIMING
# Both levels come from their sign-off runs, the routed netlist and the extracted SPEF of each corner.
FLAT_TOP ?= $(FLAT_ROOT)/build/signoff/bamberg_mxu
FLAT_TILE ?= $(FLAT_ROOT)/build/signoff/mxu_tile
FLAT_TOP_SPEF_TT ?= $(FLAT_TOP)/parasitics/TT.spef
FLAT_TILE_SPEF_TT ?= $(FLAT_TILE)/parasitics/TT.spef
FLAT_OUT ?= $(FLAT_ROOT)/build/flat/report
FLAT_OPTIONS ?=

flat-timing:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(FLAT_ROOT)/scripts/flat_timing.py \
	    --top-netlist $(FLAT_TOP)/layout/final.v \
	    --top-spef-ss $(FLAT_TOP)/parasitics/SS.spef \
	    --top-spef-tt $(FLAT_TOP_SPEF_TT) \
	    --top-spef-ff $(FLAT_TOP)/parasitics/FF.spef \
	    --tile-netlist $(FLAT_TILE)/layout/final.v \
	    --tile-spef-ss $(FLAT_TILE)/parasitics/SS.spef \
	    --tile-spef-tt $(FLAT_TILE_SPEF_TT) \
	    --tile-spef-ff $(FLAT_TILE)/parasitics/FF.spef \
	    --sdc $(FLAT_ROOT)/constraints/bamberg_mxu.func.sdc \
	    --out $(FLAT_OUT) $(FLAT_OPTIONS)

# TILE VIEW MARGIN
# Hold of the top registers fed by a tile, timed with the tile's view and flat, against the ECO's margin.
VIEW_MARGIN_OUT ?= $(FLAT_ROOT)/build/flat/view_margin
VIEW_MARGIN_OPTIONS ?=
TILE_VIEW_LIBS ?= $(FLAT_ROOT)/build/mxu_tile/results/asap7/mxu_tile/base

.PHONY: view-margin

view-margin:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(FLAT_ROOT)/scripts/view_margin.py \
	    --top-netlist $(FLAT_TOP)/layout/final.v \
	    --top-spef-ss $(FLAT_TOP)/parasitics/SS.spef \
	    --top-spef-ff $(FLAT_TOP)/parasitics/FF.spef \
	    --tile-netlist $(FLAT_TILE)/layout/final.v \
	    --tile-spef-ss $(FLAT_TILE)/parasitics/SS.spef \
	    --tile-spef-ff $(FLAT_TILE)/parasitics/FF.spef \
	    --tile-lib-ss $(TILE_VIEW_LIBS)/mxu_tile_slow.lib \
	    --tile-lib-ff $(TILE_VIEW_LIBS)/mxu_tile_fast.lib \
	    --out $(VIEW_MARGIN_OUT) $(VIEW_MARGIN_OPTIONS)
