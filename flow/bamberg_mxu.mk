TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

# TOP FLOW
# The platform assigns DONT_USE_CELLS itself, so the list is given on the command line. DFFHQx4 is barred
# because it has no scan twin.
TOP_WORK ?= $(TOP_ROOT)/build/bamberg_mxu
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# ORFS stages must run one after another, so a parallel caller's jobs are kept out of it.
TOP_FLOW = $(MAKE) -j1 -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(TOP_ROOT)/flow/bamberg_mxu/config.mk \
    WORK_HOME=$(TOP_WORK) \
    NUM_CORES=4 \
    DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_RESULTS = $(TOP_WORK)/results/asap7/bamberg_mxu/base
TOP_TILE_LEF ?= $(TOP_ROOT)/build/mxu_tile/results/asap7/mxu_tile/base/mxu_tile.lef
# Stages are judged by the content of their inputs, the tile's views among them (see the tile's flow).
TOP_STAMPS = python3 $(TOP_ROOT)/flow/scripts/stage_stamps.py --stages $(TOP_ROOT)/flow/bamberg_mxu/stages.txt \
    --results $(TOP_RESULTS) --root $(TOP_ROOT) --var TILE_RESULTS=$(dir $(TOP_TILE_LEF)) --var TOP_ECO=$(TOP_ECO) \
    --var 'DONT_USE=$(TOP_DONT_USE)' --var ROUTE_CORES=$(TOP_ROUTE_CORES) \
    --var LOGS=$(TOP_WORK)/logs/asap7/bamberg_mxu/base

# A stage that the stamps record as current is not handed to the flow, whose date rules could run it
# again (see the tile's flow).
TOP_STAGE = $(TOP_STAMPS) sync && \
    if $(TOP_STAMPS) current $(1); then echo "The top's $(1) stage is current."; \
    else $(TOP_FLOW) $(2) && $(TOP_STAMPS) record; fi

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-trim top-final top-views top-check top-floorplan-early top-check-early top-timing top-pictures top-clean

# Synthesis stops at the netlist, because the database needs the tile's abstract.
top-synth:
	$(call TOP_STAGE,synth,$(TOP_RESULTS)/1_2_yosys.v)

# Each stage target asks for the one before it, so that every stage is handed to the flow on its own
# with its own thread count. Asked for the routed database alone, the flow would build every earlier
# stage in the same call, on the router's twelve threads, and the placement would then differ from a
# build made stage by stage on four.
top-floorplan: top-synth $(TOP_TILE_LEF)
	$(call TOP_STAGE,floorplan,floorplan)

top-place: top-floorplan
	$(call TOP_STAGE,place,place)

top-cts: top-place
	$(call TOP_STAGE,cts,cts)

top-grt: top-cts
	$(call TOP_STAGE,grt,grt)

# Detailed routing runs on twelve threads, the other stages on four. Both counts are fixed, because
# the router's result depends on them. The router runs alone at its stage, and at eight threads its
# first two iterations took 85 minutes.
TOP_ROUTE_CORES = 12

top-route: top-grt
	$(call TOP_STAGE,route,NUM_CORES=$(TOP_ROUTE_CORES) $(TOP_RESULTS)/5_3_fillcell.odb)

# ROUTED ECO
# Setup, slew and hold misses that the global route's repair left are mended on the routed database.
# The ECO always starts from the router's filled database and replaces the routed database that the
# finishing stage reads. Its wires are extracted in a session of their own first (eco_extract.tcl),
# since extract_parasitics drops the router's patches from the database it runs on. Setup is mended by
# threshold swaps, which change no wire; nets that repair changes are routed again incrementally, and
# only if that leaves violations is every signal net routed again from its guide (see eco.tcl and
# eco_route.tcl).
# TOP_ECO=0 skips it and keeps the router's database.
TOP_ECO ?= 1
TOP_ECO_DONE = $(TOP_RESULTS)/5_4_eco.done

# The ECO's routing runs in a session of its own (eco_route.tcl), once. Wires that the router cut inside
# a pin are found first and routed again from their guides (split_pins.tcl), and any stop of the router
# fails the stage.
TOP_ECO_ROUTE = $(TOP_FLOW) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(TOP_ROOT)/flow/bamberg_mxu/eco_route.tcl \
	RUN_LOG_NAME_STEM=5_4_eco_route

top-eco: top-route
	$(TOP_STAMPS) sync
	if ! $(TOP_STAMPS) current eco; then \
	    rm -f $(TOP_ECO_DONE) && \
	    $(TOP_FLOW) $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc && \
	    if [ "$(TOP_ECO)" = 1 ]; then \
	        $(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/bamberg_mxu/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract && \
	        $(TOP_FLOW) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(TOP_ROOT)/flow/bamberg_mxu/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	        $(TOP_ECO_ROUTE); \
	    else cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_4_eco_routed.odb; \
	    fi && \
	    rm -f $(TOP_RESULTS)/5_route.odb && \
	    echo "TOP_ECO=$(TOP_ECO)" > $(TOP_ECO_DONE) && $(TOP_STAMPS) record; \
	fi

# THRESHOLD TRIM
# The ECO's repairs are judged before its route, so the routed database is read once more with its own
# extraction, and port register skew, hold and setup are mended by threshold swaps alone, which change
# no wire (eco_trim.tcl). It writes the routed database that the finishing stage reads; with
# TOP_ECO=0 that is the router's own. The ECO's recipe removes the flow's copy of the router's
# database, which is the trim's result: left in place, the stamps recorded the trim as done when the
# ECO finished, and the finishing stage read the router's database without the ECO.
top-trim: top-eco
	$(TOP_STAMPS) sync
	if ! $(TOP_STAMPS) current trim; then \
	    rm -f $(TOP_RESULTS)/5_route.odb && \
	    if [ "$(TOP_ECO)" = 1 ]; then \
	        $(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/bamberg_mxu/eco_trim.tcl RUN_LOG_NAME_STEM=5_5_trim; \
	    else cp $(TOP_RESULTS)/5_4_eco_routed.odb $(TOP_RESULTS)/5_route.odb; \
	    fi && \
	    test -s $(TOP_RESULTS)/5_route.odb && $(TOP_STAMPS) record; \
	fi

top-final: top-trim
	$(call TOP_STAGE,final,finish)

# HAND-OFF VIEWS
# The top's timing models are written one corner and one mode per session, from the routed database and
# its SPEF. The hand-off views are made from them in 'make views'.
TOP_VIEWS_DIR = $(TOP_WORK)/views
TOP_VIEWS_RUN = TOP_VIEWS=1 VIEWS_DIR=$(TOP_VIEWS_DIR) \
    $(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/bamberg_mxu/write_views.tcl
TOP_VIEWS_func = VIEWS_MODE=func VIEWS_SDC=$(TOP_ROOT)/constraints/bamberg_mxu.func.sdc VIEWS_TIMED_PORTS=
TOP_VIEWS_shift = VIEWS_MODE=shift VIEWS_SDC=$(TOP_ROOT)/constraints/bamberg_mxu.shift.sdc VIEWS_TIMED_PORTS=scan_en

top-views: top-final
	rm -rf $(TOP_VIEWS_DIR)
	mkdir -p $(TOP_VIEWS_DIR)
	$(TOP_VIEWS_func) VIEWS_CORNER=slow $(TOP_VIEWS_RUN) RUN_LOG_NAME_STEM=views_func_slow
	$(TOP_VIEWS_func) VIEWS_CORNER=fast $(TOP_VIEWS_RUN) RUN_LOG_NAME_STEM=views_func_fast
	$(TOP_VIEWS_func) VIEWS_CORNER=typical $(TOP_VIEWS_RUN) RUN_LOG_NAME_STEM=views_func_typical
	$(TOP_VIEWS_shift) VIEWS_CORNER=slow $(TOP_VIEWS_RUN) RUN_LOG_NAME_STEM=views_shift_slow
	$(TOP_VIEWS_shift) VIEWS_CORNER=fast $(TOP_VIEWS_RUN) RUN_LOG_NAME_STEM=views_shift_fast
	$(TOP_VIEWS_shift) VIEWS_CORNER=typical $(TOP_VIEWS_RUN) RUN_LOG_NAME_STEM=views_shift_typical
	test -s $(TOP_VIEWS_DIR)/bamberg_mxu.lef
	test -s $(TOP_VIEWS_DIR)/bamberg_mxu_func_slow.lib
	test -s $(TOP_VIEWS_DIR)/bamberg_mxu_func_fast.lib
	test -s $(TOP_VIEWS_DIR)/bamberg_mxu_func_typical.lib
	test -s $(TOP_VIEWS_DIR)/bamberg_mxu_shift_slow.lib
	test -s $(TOP_VIEWS_DIR)/bamberg_mxu_shift_fast.lib
	test -s $(TOP_VIEWS_DIR)/bamberg_mxu_shift_typical.lib

# FLOORPLAN AND TARGET CHECK
# The routed top is held to the outline, pin sides, macro orientation, channel widths, routing layers
# and the Vt mix counted with all 16 tiles.
TOP_CHECK = python3 $(TOP_ROOT)/flow/scripts/check_top.py --config $(TOP_ROOT)/flow/bamberg_mxu/config.mk \
    --floorplan $(TOP_RESULTS)/2_floorplan.odb --tile $(TOP_ROOT)/build/mxu_tile/results/asap7/mxu_tile/base/6_final.odb

top-check: top-final
	$(TOP_CHECK) --placed $(TOP_RESULTS)/3_place.odb --final $(TOP_RESULTS)/6_final.odb

# In CI the top's floorplan is built on the placed tile's views in a work folder of its own, from
# the synthesized netlist, and checked on its own.
TOP_EARLY_WORK = $(TOP_ROOT)/build/bamberg_mxu_early
TOP_EARLY_RESULTS = $(TOP_EARLY_WORK)/results/asap7/bamberg_mxu/base
TOP_EARLY_TILE = $(TOP_ROOT)/build/mxu_tile/views_early

top-floorplan-early: top-synth tile-views-early
	mkdir -p $(TOP_EARLY_RESULTS)
	cp -p $(addprefix $(TOP_RESULTS)/, 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc clock_period.txt) $(TOP_EARLY_RESULTS)/
	$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_ROOT)/flow/bamberg_mxu/config.mk \
	    WORK_HOME=$(TOP_EARLY_WORK) NUM_CORES=4 DONT_USE_CELLS="$(TOP_DONT_USE)" \
	    TILE_RESULTS=$(TOP_EARLY_TILE) floorplan

top-check-early: top-floorplan-early
	python3 $(TOP_ROOT)/flow/scripts/check_top.py --config $(TOP_ROOT)/flow/bamberg_mxu/config.mk \
	    --floorplan $(TOP_EARLY_RESULTS)/2_floorplan.odb

# REPORTS
# Timing is read with the slow corner alone, as sign-off reads it.
top-timing: $(TOP_TILE_LEF)
	$(TOP_FLOW) CORNERS=slow run RUN_SCRIPT=$(TOP_ROOT)/flow/bamberg_mxu/timing_groups.tcl \
	    RUN_LOG_NAME_STEM=3_timing_groups

TOP_PICTURES = $(TOP_WORK)/pictures
TOP_PICTURE = xvfb-run -a openroad -no_init -no_splash -exit $(TOP_ROOT)/flow/bamberg_mxu/pictures.tcl

top-pictures:
	mkdir -p $(TOP_PICTURES)
	PICTURE_ODB=$(TOP_RESULTS)/2_floorplan.odb PICTURE_PNG=$(TOP_PICTURES)/floorplan.png \
	    PICTURE_VIEW=plain $(TOP_PICTURE)
	PICTURE_ODB=$(TOP_RESULTS)/3_place.odb PICTURE_PNG=$(TOP_PICTURES)/placed_units.png \
	    PICTURE_VIEW=units $(TOP_PICTURE)
	PICTURE_ODB=$(TOP_RESULTS)/3_place.odb PICTURE_PNG=$(TOP_PICTURES)/placed_density.png \
	    PICTURE_VIEW=density $(TOP_PICTURE)
	PICTURE_ODB=$(TOP_RESULTS)/6_final.odb PICTURE_PNG=$(TOP_PICTURES)/routed.png \
	    PICTURE_VIEW=routed $(TOP_PICTURE)
	PICTURE_ODB=$(TOP_RESULTS)/6_final.odb PICTURE_PNG=$(TOP_PICTURES)/routed_small.png \
	    PICTURE_VIEW=routed PICTURE_RESOLUTION=1.0 $(TOP_PICTURE)

$(TOP_TILE_LEF):
	@echo "The top needs the tile's abstract $@; build the tile first." >&2
	@false

top-clean:
	rm -rf $(TOP_WORK)

# CLOCK TREE REPORT
# The top's tree at one stage, one corner a session (flow/scripts/clock_report.tcl). TOP_CLOCK_ACTIVITY
# can name the activity file of a sign-off power run, for power on the workload.
TOP_CLOCK_STAGE ?= 4_cts
TOP_CLOCK_ACTIVITY ?=
TOP_CLOCK_REPORTS = $(TOP_WORK)/clock
TOP_CLOCK_RUN = REPORT_STAGE=$(TOP_CLOCK_STAGE) REPORT_SDC=$(TOP_ROOT)/constraints/bamberg_mxu.func.sdc \
    REPORT_ACTIVITY=$(TOP_CLOCK_ACTIVITY) \
    REPORT_CLOCK_LAYER=M5 $(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/clock_report.tcl

.PHONY: top-clock-report
top-clock-report:
	mkdir -p $(TOP_CLOCK_REPORTS)
	for corner in slow typical fast; do \
	    REPORT_CORNER=$$corner REPORT_FILE=$(TOP_CLOCK_REPORTS)/$(TOP_CLOCK_STAGE).$$corner.tsv \
	        $(TOP_CLOCK_RUN) RUN_LOG_NAME_STEM=clock_$(TOP_CLOCK_STAGE)_$$corner || exit 1; \
	done
	python3 $(TOP_ROOT)/flow/scripts/clock_table.py $(TOP_CLOCK_REPORTS)/$(TOP_CLOCK_STAGE).*.tsv
