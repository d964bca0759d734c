BLOCK_VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON ?= python3

# BLOCK TIMING VIEWS
# write_timing_model gives one table for each arc, from the late path, and the chip's derates reach only
# the view's arcs, so its raw models read optimistic at the ports. Each mode's raw models are timed in
# the block's context against flat timing, and scripts/block_views.py adds each port's excess to the
# port's arcs, in a late view for setup and an early view for hold. A second pass takes out what the
# first left, and the last run of block-margin must find no port optimistic.
BLOCK_VIEWS_RAW ?= $(BLOCK_VIEWS_ROOT)/build/bamberg_mxu/views
BLOCK_VIEWS_OUT ?= $(BLOCK_VIEWS_ROOT)/build/views/bamberg_mxu
BLOCK_VIEWS_WORK ?= $(BLOCK_VIEWS_ROOT)/build/handoff/block_views
BLOCK_VIEWS_JOBS ?= 3
BLOCK_VIEWS_CORNERS = SS:slow TT:typical FF:fast

corner_name = $(word 1,$(subst :, ,$(1)))
corner_file = $(word 2,$(subst :, ,$(1)))

# $(1) mode, $(2) folder of the views, $(3) run folder, $(4) options
block_views_margin = $(MAKE) block-margin BLOCK_MARGIN_MODE=$(1) BLOCK_MARGIN_DIR=$(2) BLOCK_MARGIN_OUT=$(3) \
    BLOCK_MARGIN_OPTIONS="--jobs $(BLOCK_VIEWS_JOBS) $(4)"

# $(1) mode, $(2) output folder, $(3) measured runs in order
block_views_write = $(foreach corner,$(BLOCK_VIEWS_CORNERS),$(PYTHON) $(BLOCK_VIEWS_ROOT)/scripts/block_views.py \
    --raw $(BLOCK_VIEWS_RAW)/bamberg_mxu_$(1)_$(call corner_file,$(corner)).lib --corner $(call corner_name,$(corner)) \
    --mode $(1) $(foreach run,$(3),--measured $(run)/block_margin.csv) \
    --context $(BLOCK_VIEWS_WORK)/$(1)/raw/block_margin_context.csv \
    --lef $(BLOCK_VIEWS_RAW)/bamberg_mxu.lef --out $(2) &&) true

.PHONY: block-views

block-views: block-views-func block-views-shift

block-views-%:
	rm -rf $(BLOCK_VIEWS_WORK)/$*
	mkdir -p $(BLOCK_VIEWS_WORK)/$* $(BLOCK_VIEWS_OUT)
	$(call block_views_margin,$*,,$(BLOCK_VIEWS_WORK)/$*/raw,--measure) \
	    BLOCK_MARGIN_VIEWS="$(foreach corner,$(BLOCK_VIEWS_CORNERS),$(call corner_name,$(corner))=$(BLOCK_VIEWS_RAW)/bamberg_mxu_$*_$(call corner_file,$(corner)).lib)"
	$(call block_views_write,$*,$(BLOCK_VIEWS_WORK)/$*/first_views,$(BLOCK_VIEWS_WORK)/$*/raw)
	$(call block_views_margin,$*,$(BLOCK_VIEWS_WORK)/$*/first_views,$(BLOCK_VIEWS_WORK)/$*/first,--measure --flat-from $(BLOCK_VIEWS_WORK)/$*/raw)
	$(call block_views_write,$*,$(BLOCK_VIEWS_OUT),$(BLOCK_VIEWS_WORK)/$*/raw $(BLOCK_VIEWS_WORK)/$*/first)
	$(call block_views_margin,$*,$(BLOCK_VIEWS_OUT),$(BLOCK_VIEWS_WORK)/$*/final,--flat-from $(BLOCK_VIEWS_WORK)/$*/raw)
	cp $(BLOCK_VIEWS_WORK)/$*/raw/block_margin.txt $(BLOCK_VIEWS_OUT)/block_margin_$*_raw.txt
	cp $(BLOCK_VIEWS_WORK)/$*/final/block_margin.txt $(BLOCK_VIEWS_OUT)/block_margin_$*.txt
	cp $(BLOCK_VIEWS_WORK)/$*/final/block_margin.csv $(BLOCK_VIEWS_OUT)/block_margin_$*.csv
