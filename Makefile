SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
export TMPDIR := /tmp

include flow/mxu_tile.mk
include flow/bamberg_mxu.mk
include scripts/checks.mk

LEVELS = mxu_tile bamberg_mxu
FUNCTION_CHECKS = lock,design,bench,coverage,mutants

.PHONY: test model-test cases function early floorplan-check lint

# CONTINUOUS INTEGRATION
# The function checks, the tile's placement and the top's synthesis are independent, so 'make -j3 test' runs
# them side by side.
test: model-test function early floorplan-check reset-xcheck scan-shift-tile

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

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

floorplan-check: tile-check

# The scan shift runs on the tile that CI has just placed.
scan-shift-tile: tile-place

lint:
	verilator --lint-only -Wall --top-module bamberg_mxu $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/bamberg_mxu.json'))['files']))") tb/models/fakeram_256x64.sv $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
