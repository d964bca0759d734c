SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
export TMPDIR := /tmp

include flow/mxu_tile.mk
include flow/bamberg_mxu.mk
include scripts/checks.mk
include scripts/flat_timing.mk
include scripts/block_margin.mk
include scripts/block_views.mk
include scripts/block_lef.mk
include scripts/handoff.mk
include scripts/handoff_sdc.mk
include scripts/tile_views.mk

LEVELS = mxu_tile bamberg_mxu
FUNCTION_CHECKS = lock,design,bench,coverage,mutants,faults

.PHONY: test model-test script-test cases function early floorplan-check lint

# CONTINUOUS INTEGRATION
# The function checks, the tile's placement and the top's synthesis are independent, so 'make -j3 test' runs
# them side by side.
test: model-test script-test function early floorplan-check reset-xcheck scan-shift-tile

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

# The hand-off scripts on handmade cases, without a build or the kit
script-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

cases:
	$(PYTHON) tests/cases/generate_cases.py

function: function-mxu_tile function-bamberg_mxu

function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(FUNCTION_CHECKS) -j 4 --out build/signoff/$*.function

early: early-mxu_tile early-bamberg_mxu

early-mxu_tile: tile-place
	$(SIGNOFF) run signoff/mxu_tile.toml --early $(TILE_RESULTS)/3_place.odb --out build/signoff/mxu_tile.early

early-bamberg_mxu: top-synth
	$(SIGNOFF) run signoff/bamberg_mxu.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/bamberg_mxu.early

floorplan-check: tile-check top-check-early

# The scan shift runs on the tile that CI has just placed.
scan-shift-tile: tile-place

lint:
	verilator --lint-only -Wall --top-module bamberg_mxu $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/bamberg_mxu.json'))['files']))") tb/models/fakeram_256x64.sv $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# SIGN-OFF
# Every level is rebuilt to GDS and judged by signoff in full, the tile first, because the top's
# levels check reads the tile's run. The project's own checks follow on the routed netlists.
SIGNOFF_JOBS ?= 8
SIGNOFF_OPTIONS ?=

.PHONY: signoff signoff-mxu_tile signoff-bamberg_mxu own-checks views release

signoff: signoff-mxu_tile signoff-bamberg_mxu own-checks

signoff-mxu_tile: tile-views
	$(SIGNOFF) run signoff/mxu_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) --out build/signoff/mxu_tile

signoff-bamberg_mxu: top-final signoff-mxu_tile
	$(SIGNOFF) run signoff/bamberg_mxu.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) --out build/signoff/bamberg_mxu

own-checks: signoff-bamberg_mxu
	$(MAKE) reset-xcheck tile-check top-check scan-shift-tile scan-shift-top
	$(MAKE) flat-timing FLAT_OPTIONS="--require-met --jobs 3"

# HAND-OFF VIEWS
# GDS, LEF, Liberty for each corner, the routed netlist, the SPEF of the final extraction and the
# SDCs of both modes, for each level, with a list of checksums. The block's reports are read from the
# sign-off runs' netlists and SPEFs and from the routed database, so that 'make signoff' must come
# first: the per-instance slack and the clock insertion delay (flat timing), the block views' margin
# against flat timing, the result-pin order and the scan chains. The GDS and SPEF copies carry no build
# date, so that the checksums identify the layout.
# A flat sta session of the block takes about 5.4 GB, so the block views time two corners of each mode
# at once beside flat timing's three: seven sessions, under 40 GB.
VIEWS = build/views
VIEWS_WORK = build/handoff
VIEWS_DATES = $(PYTHON) scripts/strip_dates.py

views: tile-views top-views
	rm -rf $(VIEWS) $(VIEWS_WORK)
	mkdir -p $(VIEWS)/mxu_tile $(VIEWS)/bamberg_mxu $(VIEWS_WORK)
	$(VIEWS_DATES) $(TILE_RESULTS)/6_final.gds $(VIEWS)/mxu_tile/mxu_tile.gds
	$(VIEWS_DATES) $(TILE_RESULTS)/6_final.spef $(VIEWS)/mxu_tile/mxu_tile.spef
	cp $(TILE_RESULTS)/6_final.v $(VIEWS)/mxu_tile/mxu_tile.v
	cp $(addprefix $(TILE_RESULTS)/, mxu_tile.lef mxu_tile_slow.lib mxu_tile_fast.lib mxu_tile_typical.lib) $(VIEWS)/mxu_tile/
	$(VIEWS_DATES) $(TOP_RESULTS)/6_final.gds $(VIEWS)/bamberg_mxu/bamberg_mxu.gds
	$(VIEWS_DATES) $(TOP_RESULTS)/6_final.spef $(VIEWS)/bamberg_mxu/bamberg_mxu.spef
	cp $(TOP_RESULTS)/6_final.v $(VIEWS)/bamberg_mxu/bamberg_mxu.v
	$(MAKE) block-lef BLOCK_LEF_IN=$(TOP_VIEWS_DIR)/bamberg_mxu.lef BLOCK_LEF_OUT=$(VIEWS)/bamberg_mxu/bamberg_mxu.lef
	set -o pipefail; $(MAKE) -s block-lef-check BLOCK_LEF=$(VIEWS)/bamberg_mxu/bamberg_mxu.lef | tee $(VIEWS_WORK)/lef_check.txt
	cp $(VIEWS_WORK)/lef_check.txt $(VIEWS)/bamberg_mxu/
	$(MAKE) handoff-sdc HANDOFF_SDC_OUT=$(abspath $(VIEWS_WORK))/sdc
	$(MAKE) sdc-check HANDOFF_SDC_OUT=$(abspath $(VIEWS_WORK))/sdc SDC_CHECK_OUT=$(abspath $(VIEWS_WORK))/sdc_check
	cp $(VIEWS_WORK)/sdc/mxu_tile.*.sdc $(VIEWS)/mxu_tile/
	cp $(VIEWS_WORK)/sdc/bamberg_mxu.*.sdc $(VIEWS_WORK)/sdc_check/sdc_check.txt $(VIEWS)/bamberg_mxu/
	$(MAKE) -j3 views-flat block-views BLOCK_VIEWS_RAW=$(TOP_VIEWS_DIR) BLOCK_VIEWS_OUT=$(abspath $(VIEWS))/bamberg_mxu \
	    BLOCK_VIEWS_WORK=$(abspath $(VIEWS_WORK))/block_views BLOCK_VIEWS_JOBS=2
	$(MAKE) result-pins scan-chains HANDOFF_OUT=$(abspath $(VIEWS))/bamberg_mxu
	cp $(addprefix $(VIEWS_WORK)/flat/, instance_slack.txt instance_slack.csv clock_insertion.txt) $(VIEWS)/bamberg_mxu/
	cd $(VIEWS) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	git rev-parse HEAD > $(VIEWS)/COMMIT

.PHONY: views-flat

views-flat:
	$(MAKE) flat-timing FLAT_OUT=$(abspath $(VIEWS_WORK))/flat FLAT_OPTIONS="--require-met --jobs 3"

# RELEASE
# Sign-off with the release bars, where nothing may be open, then the hand-off views of the same build.
# A release compares its figures with the committed runs/signoff.csv, so it cannot record them: signoff
# refuses --release with --record.
release:
	$(MAKE) signoff SIGNOFF_OPTIONS=--release
	$(MAKE) views
