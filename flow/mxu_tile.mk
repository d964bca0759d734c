TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

# TILE FLOW
# The platform assigns DONT_USE_CELLS itself, so the list is given on the command line. DFFHQx4 is barred
# because it has no scan twin.
TILE_WORK ?= $(TILE_ROOT)/build/mxu_tile
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# ORFS stages must run one after another, so a parallel caller's jobs are kept out of it.
TILE_FLOW = $(MAKE) -j1 -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(TILE_ROOT)/flow/mxu_tile/config.mk \
    WORK_HOME=$(TILE_WORK) \
    NUM_CORES=8 \
    DONT_USE_CELLS="$(TILE_DONT_USE)"
TILE_RESULTS = $(TILE_WORK)/results/asap7/mxu_tile/base

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-views tile-check tile-clean

tile-synth:
	$(TILE_FLOW) synth

tile-floorplan:
	$(TILE_FLOW) floorplan

tile-place:
	$(TILE_FLOW) place

tile-cts:
	$(TILE_FLOW) cts

tile-route:
	$(TILE_FLOW) route

tile-final:
	$(TILE_FLOW) finish

# HAND-OFF VIEWS
# The views come from the routed tile. TILE_VIEWS_STAGE=4_cts writes early ones from the clock tree's
# database, so that the top can start before the tile is routed.
TILE_VIEWS_STAGE ?= 6_final
TILE_VIEW_FILES = $(addprefix $(TILE_RESULTS)/, mxu_tile.lef mxu_tile_slow.lib mxu_tile_fast.lib \
    insertion_delay.txt insertion_delay_slow.txt insertion_delay_fast.txt)
TILE_VIEWS_RUN = TILE_VIEWS=1 VIEWS_STAGE=$(TILE_VIEWS_STAGE) $(TILE_FLOW) run \
    RUN_SCRIPT=$(TILE_ROOT)/flow/mxu_tile/write_views.tcl

tile-views: $(if $(filter 4_cts,$(TILE_VIEWS_STAGE)),tile-cts,tile-final)
	rm -f $(TILE_VIEW_FILES) $(TILE_WORK)/views.ready
	VIEWS_CORNER=slow $(TILE_VIEWS_RUN) RUN_LOG_NAME_STEM=views_slow
	VIEWS_CORNER=fast $(TILE_VIEWS_RUN) RUN_LOG_NAME_STEM=views_fast
	python3 $(TILE_ROOT)/flow/mxu_tile/check_views.py $(TILE_RESULTS)
	touch $(TILE_WORK)/views.ready

tile-check: tile-place
	python3 $(TILE_ROOT)/flow/scripts/check_floorplan.py \
	    --config $(TILE_ROOT)/flow/mxu_tile/config.mk \
	    --floorplan $(TILE_RESULTS)/2_floorplan.odb \
	    --placed $(TILE_RESULTS)/3_place.odb

tile-clean:
	rm -rf $(addprefix $(TILE_WORK)/, results logs reports objects)
