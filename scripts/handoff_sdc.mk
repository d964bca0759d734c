HANDOFF_SDC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad

.PHONY: handoff-sdc sdc-check

# HAND-OFF SDCS
# The project's SDCs resolved as sign-off resolves them on the routed layout, one file for each level, mode
# and corner (LEVEL.MODE.CORNER.sdc), because the port budgets' reference pins differ between corners. The
# inputs are the sign-off runs' layouts and parasitics under HANDOFF_SDC_BUILD/signoff/LEVEL and the tile's
# timing views.
HANDOFF_SDC_BUILD ?= $(HANDOFF_SDC_ROOT)/build
HANDOFF_SDC_TILE_VIEWS ?= $(HANDOFF_SDC_BUILD)/mxu_tile/results/asap7/mxu_tile/base
HANDOFF_SDC_OUT ?= $(HANDOFF_SDC_ROOT)/build/handoff/sdc
HANDOFF_SDC_JOBS ?= 4
HANDOFF_SDC_OPTIONS ?=

handoff-sdc:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(HANDOFF_SDC_ROOT)/scripts/handoff_sdc.py \
	    --build $(HANDOFF_SDC_BUILD) --tile-views $(HANDOFF_SDC_TILE_VIEWS) \
	    --openroad $(OPENROAD) --jobs $(HANDOFF_SDC_JOBS) \
	    --out $(HANDOFF_SDC_OUT) $(HANDOFF_SDC_OPTIONS)

# SDC CHECK
# Each level at SS and FF in both modes, timed once with the project's SDC and once with the hand-off SDC
# in a session without sdc.tcl; every group's worst setup and hold slack must agree within 0.01 ps.
# SDC_CHECK_OPTIONS=--mutate alters one input delay of each hand-off SDC, and the check must then fail.
SDC_CHECK_OUT ?= $(HANDOFF_SDC_ROOT)/build/handoff/sdc_check
SDC_CHECK_OPTIONS ?=

sdc-check:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(HANDOFF_SDC_ROOT)/scripts/sdc_check.py \
	    --build $(HANDOFF_SDC_BUILD) --tile-views $(HANDOFF_SDC_TILE_VIEWS) \
	    --handoff $(HANDOFF_SDC_OUT) --openroad $(OPENROAD) --jobs $(HANDOFF_SDC_JOBS) \
	    --out $(SDC_CHECK_OUT) $(SDC_CHECK_OPTIONS)
