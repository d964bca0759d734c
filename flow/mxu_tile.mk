TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

# TILE FLOW
# The platform assigns DONT_USE_CELLS itself, so the list is given on the command line. DFFHQx4 is barred
# because it has no scan twin.
TILE_WORK ?= $(TILE_ROOT)/build/mxu_tile
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TILE_FLOW = $(MAKE) -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(TILE_ROOT)/flow/mxu_tile/config.mk \
    WORK_HOME=$(TILE_WORK) \
    NUM_CORES=4 \
    DONT_USE_CELLS="$(TILE_DONT_USE)"
TILE_RESULTS = $(TILE_WORK)/results/asap7/mxu_tile/base

.PHONY: tile-synth tile-floorplan tile-place tile-check tile-clean

tile-synth:
	$(TILE_FLOW) synth

tile-floorplan:
	$(TILE_FLOW) floorplan

tile-place:
	$(TILE_FLOW) place

tile-check: tile-place
	python3 $(TILE_ROOT)/flow/scripts/check_floorplan.py \
	    --config $(TILE_ROOT)/flow/mxu_tile/config.mk \
	    --floorplan $(TILE_RESULTS)/2_floorplan.odb \
	    --placed $(TILE_RESULTS)/3_place.odb

tile-clean:
	rm -rf $(addprefix $(TILE_WORK)/, results logs reports objects)
