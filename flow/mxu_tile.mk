TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

# TILE FLOW
# The platform assigns DONT_USE_CELLS itself, so the list is given on the command line. DFFHQx4 is barred
# because it has no scan twin.
TILE_WORK ?= $(TILE_ROOT)/build/mxu_tile
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# Every stage runs on eight threads; the router's result depends on the count.
TILE_CORES = 8
# ORFS stages must run one after another, so a parallel caller's jobs are kept out of it.
TILE_FLOW = $(MAKE) -j1 -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(TILE_ROOT)/flow/mxu_tile/config.mk \
    WORK_HOME=$(TILE_WORK) \
    NUM_CORES=$(TILE_CORES) \
    DONT_USE_CELLS="$(TILE_DONT_USE)"
TILE_RESULTS = $(TILE_WORK)/results/asap7/mxu_tile/base
# Stages are judged by the content of their inputs: a stage whose inputs changed loses its results and
# those of later stages before the flow runs, and kept results are dated in stage order.
TILE_STAMPS = python3 $(TILE_ROOT)/flow/scripts/stage_stamps.py --stages $(TILE_ROOT)/flow/mxu_tile/stages.txt \
    --results $(TILE_RESULTS) --root $(TILE_ROOT) --var 'DONT_USE=$(TILE_DONT_USE)' --var CORES=$(TILE_CORES) \
    --var LOGS=$(TILE_WORK)/logs/asap7/mxu_tile/base


# A stage whose results the stamps record as current is not handed to the flow at all: the flow's
# date rules once ran the finishing stage again on current results (after other targets had written
# the flow's objects folder), and the GDS written then was not the one that sign-off had judged.
TILE_STAGE = $(TILE_STAMPS) sync && \
    if $(TILE_STAMPS) current $(1); then echo "The tile's $(1) stage is current."; \
    else $(TILE_FLOW) $(2) && $(TILE_STAMPS) record; fi

.PHONY: tile-views-write
.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-views tile-views-early tile-pictures tile-check tile-clean

tile-synth:
	$(call TILE_STAGE,synth,synth)

tile-floorplan:
	$(call TILE_STAGE,floorplan,floorplan)

tile-place:
	$(call TILE_STAGE,place,place)

tile-cts:
	$(call TILE_STAGE,cts,cts)

tile-grt:
	$(call TILE_STAGE,grt,grt)

tile-route:
	$(call TILE_STAGE,route,route)

tile-final:
	$(call TILE_STAGE,final,finish)

# HAND-OFF VIEWS
# The views come from the routed tile. TILE_VIEWS_STAGE=4_cts or 5_1_grt writes early ones, so that the
# top can start before the tile is routed. They are written and checked aside, then copied in
# together, because the top may be reading the previous set.
TILE_VIEWS_STAGE ?= 6_final
TILE_VIEWS_DIR = $(TILE_WORK)/views
TILE_VIEW_FILES = mxu_tile.lef mxu_tile_slow.lib mxu_tile_fast.lib mxu_tile_typical.lib insertion_delay.txt
TILE_VIEWS_RUN = TILE_VIEWS=1 VIEWS_STAGE=$(TILE_VIEWS_STAGE) VIEWS_DIR=$(TILE_VIEWS_DIR) \
    $(TILE_FLOW) run RUN_SCRIPT=$(TILE_ROOT)/flow/mxu_tile/write_views.tcl
TILE_VIEWS_PREREQUISITE = $(if $(filter 6_final,$(TILE_VIEWS_STAGE)),tile-final, \
    $(if $(filter 5_1_grt,$(TILE_VIEWS_STAGE)),tile-grt,tile-cts))

# Views of the routed tile whose inputs are unchanged are kept, so that the top's stages keep theirs.
# Early views are never recorded as current.
tile-views: $(TILE_VIEWS_PREREQUISITE)
	$(TILE_STAMPS) sync
	if [ $(TILE_VIEWS_STAGE) = 6_final ] && $(TILE_STAMPS) current views; then \
	    echo "The tile's views are current."; \
	else \
	    $(MAKE) -f $(TILE_ROOT)/Makefile tile-views-write; \
	fi

# The routed tile's views are shifted port by port against flat timing of the tile (scripts/tile_views.py),
# so that with the top's derates no port reads hold optimistic, at an ideal clock edge and at the top's
# 60 ps clock slew limit. The top loads one view a corner, so a clock-to-output arc that cannot be
# right on both sides is made hold-safe and reads setup optimistic by what tile_views reports.
TILE_SAFE_VIEWS = mkdir -p $(TILE_VIEWS_DIR)/raw $(TILE_VIEWS_DIR)/safe && \
    cp $(TILE_VIEWS_DIR)/mxu_tile_*.lib $(TILE_VIEWS_DIR)/raw/ && \
    FLOW_HOME=$(FLOW_HOME) python3 $(TILE_ROOT)/scripts/tile_views.py write \
        --netlist $(TILE_RESULTS)/6_final.v --sdc $(TILE_ROOT)/constraints/mxu_tile.func.sdc \
        --clock-slew 0 --clock-slew 60 \
        $(foreach corner,SS:slow TT:typical FF:fast,--spef $(word 1,$(subst :, ,$(corner)))=$(TILE_RESULTS)/6_final.spef \
            --view $(word 1,$(subst :, ,$(corner)))=$(TILE_VIEWS_DIR)/raw/mxu_tile_$(word 2,$(subst :, ,$(corner))).lib) \
        --out $(TILE_VIEWS_DIR)/margin --views-out $(TILE_VIEWS_DIR)/safe && \
    cp $(TILE_VIEWS_DIR)/safe/mxu_tile_*.lib $(TILE_VIEWS_DIR)/

tile-views-write:
	rm -rf $(TILE_VIEWS_DIR)
	mkdir -p $(TILE_VIEWS_DIR)
	VIEWS_CORNER=slow $(TILE_VIEWS_RUN) RUN_LOG_NAME_STEM=views_slow
	VIEWS_CORNER=fast $(TILE_VIEWS_RUN) RUN_LOG_NAME_STEM=views_fast
	VIEWS_CORNER=typical $(TILE_VIEWS_RUN) RUN_LOG_NAME_STEM=views_typical
	python3 $(TILE_ROOT)/flow/mxu_tile/clear_pin_obstructions.py $(TILE_VIEWS_DIR)/mxu_tile.lef
	python3 $(TILE_ROOT)/flow/mxu_tile/check_views.py $(TILE_VIEWS_DIR)
	$(if $(filter 6_final,$(TILE_VIEWS_STAGE)),$(TILE_SAFE_VIEWS))
	cp $(addprefix $(TILE_VIEWS_DIR)/, $(TILE_VIEW_FILES)) $(TILE_RESULTS)/
	if [ $(TILE_VIEWS_STAGE) = 6_final ]; then $(TILE_STAMPS) record; else $(TILE_STAMPS) forget views; fi
	touch $(TILE_WORK)/views.ready

# PLACED VIEWS
# Views of the placed tile, with an ideal clock, let CI build the top's floorplan without routing the
# tile. They stay in a folder of their own and never replace the routed tile's views.
TILE_EARLY_VIEWS = $(TILE_WORK)/views_early
TILE_EARLY_RUN = TILE_VIEWS=1 VIEWS_STAGE=3_place VIEWS_DIR=$(TILE_EARLY_VIEWS) \
    $(TILE_FLOW) run RUN_SCRIPT=$(TILE_ROOT)/flow/mxu_tile/write_views.tcl

tile-views-early: tile-place
	rm -rf $(TILE_EARLY_VIEWS)
	mkdir -p $(TILE_EARLY_VIEWS)
	VIEWS_CORNER=slow $(TILE_EARLY_RUN) RUN_LOG_NAME_STEM=views_early_slow
	VIEWS_CORNER=fast $(TILE_EARLY_RUN) RUN_LOG_NAME_STEM=views_early_fast
	VIEWS_CORNER=typical $(TILE_EARLY_RUN) RUN_LOG_NAME_STEM=views_early_typical
	python3 $(TILE_ROOT)/flow/mxu_tile/clear_pin_obstructions.py $(TILE_EARLY_VIEWS)/mxu_tile.lef
	test -s $(TILE_EARLY_VIEWS)/mxu_tile_slow.lib
	test -s $(TILE_EARLY_VIEWS)/mxu_tile_fast.lib

# PICTURES
TILE_PICTURES = $(TILE_WORK)/pictures
TILE_PICTURE = klayout -zz -r $(TILE_ROOT)/flow/mxu_tile/save_picture.py -rd platform=$(FLOW_HOME)/platforms/asap7

tile-pictures: tile-final
	mkdir -p $(TILE_PICTURES)
	echo "read_db $(TILE_RESULTS)/3_place.odb; write_def $(TILE_PICTURES)/3_place.def" | openroad -no_init -no_splash -exit
	$(TILE_PICTURE) -rd layout=$(TILE_PICTURES)/3_place.def -rd picture=$(TILE_PICTURES)/mxu_tile_placed.png
	$(TILE_PICTURE) -rd layout=$(TILE_RESULTS)/6_final.gds -rd picture=$(TILE_PICTURES)/mxu_tile_routed.png

tile-check: tile-place
	python3 $(TILE_ROOT)/flow/scripts/check_floorplan.py \
	    --config $(TILE_ROOT)/flow/mxu_tile/config.mk \
	    --floorplan $(TILE_RESULTS)/2_floorplan.odb \
	    --placed $(TILE_RESULTS)/3_place.odb

tile-clean:
	rm -rf $(addprefix $(TILE_WORK)/, results logs reports objects views pictures views.ready)

# CLOCK TREE REPORT
# Figures of the tree at one stage, one corner a session: tree cells by size, levels, leaf nets,
# register clock arrivals (gated and free branches), clock slew, slack, hold cells and power.
# TILE_CLOCK_ACTIVITY can name the activity file of a sign-off power run, for power on the workload.
TILE_CLOCK_STAGE ?= 4_cts
TILE_CLOCK_ACTIVITY ?=
TILE_CLOCK_REPORTS = $(TILE_WORK)/clock
TILE_CLOCK_RUN = REPORT_STAGE=$(TILE_CLOCK_STAGE) REPORT_SDC=$(TILE_ROOT)/constraints/mxu_tile.func.sdc \
    REPORT_ACTIVITY=$(TILE_CLOCK_ACTIVITY) \
    REPORT_CLOCK_LAYER=M4 $(TILE_FLOW) run RUN_SCRIPT=$(TILE_ROOT)/flow/scripts/clock_report.tcl

.PHONY: tile-clock-report
tile-clock-report:
	mkdir -p $(TILE_CLOCK_REPORTS)
	for corner in slow typical fast; do \
	    REPORT_CORNER=$$corner REPORT_FILE=$(TILE_CLOCK_REPORTS)/$(TILE_CLOCK_STAGE).$$corner.tsv \
	        $(TILE_CLOCK_RUN) RUN_LOG_NAME_STEM=clock_$(TILE_CLOCK_STAGE)_$$corner || exit 1; \
	done
	python3 $(TILE_ROOT)/flow/scripts/clock_table.py $(TILE_CLOCK_REPORTS)/$(TILE_CLOCK_STAGE).*.tsv
