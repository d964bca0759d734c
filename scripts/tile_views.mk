TILE_VIEW_MARGIN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# TILE VIEW MARGIN
# The tile's views against flat timing of the routed tile, each in the port context of the tile's SDC, at
# each corner of TILE_VIEW_MARGIN_CORNERS. The flat side reads the SPEF that the views were written from;
# TILE_VIEW_MARGIN_SPEF_SS (and _FF, _TT) can name sign-off's extraction. The clock reaches clk with an
# ideal edge, as when the views were written; TILE_VIEW_MARGIN_CLOCK_SLEWS="0 60" times flat at the
# top's 60 ps clock slew goal as well and keeps the worst of the two, as the views' arcs ignore clock slew.
TILE_VIEW_MARGIN_BUILD ?= $(TILE_VIEW_MARGIN_ROOT)/build/mxu_tile/results/asap7/mxu_tile/base
TILE_VIEW_MARGIN_VIEWS ?= $(TILE_VIEW_MARGIN_BUILD)
TILE_VIEW_MARGIN_NETLIST ?= $(TILE_VIEW_MARGIN_BUILD)/6_final.v
TILE_VIEW_MARGIN_SPEF_SS ?= $(TILE_VIEW_MARGIN_BUILD)/6_final.spef
TILE_VIEW_MARGIN_SPEF_TT ?= $(TILE_VIEW_MARGIN_BUILD)/6_final.spef
TILE_VIEW_MARGIN_SPEF_FF ?= $(TILE_VIEW_MARGIN_BUILD)/6_final.spef
TILE_VIEW_MARGIN_SDC ?= $(TILE_VIEW_MARGIN_ROOT)/constraints/mxu_tile.func.sdc
TILE_VIEW_MARGIN_CORNERS ?= SS FF
TILE_VIEW_MARGIN_CLOCK_SLEWS ?= 0
TILE_VIEW_MARGIN_DIR ?= $(TILE_VIEW_MARGIN_ROOT)/build/tile_view_margin
TILE_VIEW_MARGIN_LIMIT ?= 0
TILE_VIEW_MARGIN_LATE_LIMIT ?= $(TILE_VIEW_MARGIN_LIMIT)
TILE_VIEW_MARGIN_OPTIONS ?=
TILE_VIEWS_SAFE_DIR ?= $(TILE_VIEW_MARGIN_ROOT)/build/tile_views_safe

tile_view_file = $(word 2,$(subst :, ,$(filter $(1):%,SS:slow TT:typical FF:fast)))
TILE_VIEW_MARGIN_INPUTS = --netlist $(TILE_VIEW_MARGIN_NETLIST) --sdc $(TILE_VIEW_MARGIN_SDC) \
    $(addprefix --clock-slew ,$(TILE_VIEW_MARGIN_CLOCK_SLEWS)) \
    $(foreach corner,$(TILE_VIEW_MARGIN_CORNERS),--spef $(corner)=$(TILE_VIEW_MARGIN_SPEF_$(corner)) \
        --view $(corner)=$(TILE_VIEW_MARGIN_VIEWS)/mxu_tile_$(call tile_view_file,$(corner)).lib)
TILE_VIEW_MARGIN_RUN = FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(TILE_VIEW_MARGIN_ROOT)/scripts/tile_views.py

.PHONY: tile-view-margin tile-view-check tile-views-safe

# Per-port figures only, one CSV per corner
tile-view-margin:
	$(TILE_VIEW_MARGIN_RUN) measure $(TILE_VIEW_MARGIN_INPUTS) --out $(TILE_VIEW_MARGIN_DIR) $(TILE_VIEW_MARGIN_OPTIONS)

# Fails on a port whose view reads more than the limit optimistic
tile-view-check:
	$(TILE_VIEW_MARGIN_RUN) check $(TILE_VIEW_MARGIN_INPUTS) --out $(TILE_VIEW_MARGIN_DIR) \
	    --limit $(TILE_VIEW_MARGIN_LIMIT) --late-limit $(TILE_VIEW_MARGIN_LATE_LIMIT) $(TILE_VIEW_MARGIN_OPTIONS)

# Shifted views beside the raw ones, measured again; the raw views are left in place.
tile-views-safe:
	$(TILE_VIEW_MARGIN_RUN) write $(TILE_VIEW_MARGIN_INPUTS) --out $(TILE_VIEWS_SAFE_DIR)/margin \
	    --views-out $(TILE_VIEWS_SAFE_DIR) $(TILE_VIEW_MARGIN_OPTIONS)
