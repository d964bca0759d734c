BLOCK_LEF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

.PHONY: block-lef block-lef-check

# HAND-OFF LEF
# The abstract from write_views.tcl covers the whole die rectangle on every layer. The hand-off LEF
# covers the L only, leaves the vector unit's notch free and clears each pin on its own layer out to
# the edge it sits on, by a clearance read from the kit's technology LEF. The supply pins are also
# cleared on every layer above theirs, so that the chip's grid can drop vias onto them. An empty
# BLOCK_LEF_NOTCH takes the scripts' default notch, (260.04, 173.36) to (520.08, 346.72).
BLOCK_LEF_IN ?= $(BLOCK_LEF_ROOT)/build/bamberg_mxu/views/bamberg_mxu.lef
BLOCK_LEF_OUT ?= $(BLOCK_LEF_ROOT)/build/handoff/bamberg_mxu.lef
BLOCK_LEF_TECH ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
BLOCK_LEF_NOTCH ?=
BLOCK_LEF_NOTCH_OPTION = $(if $(strip $(BLOCK_LEF_NOTCH)),--notch $(BLOCK_LEF_NOTCH))

block-lef:
	$(PYTHON) $(BLOCK_LEF_ROOT)/scripts/block_lef.py $(BLOCK_LEF_IN) $(BLOCK_LEF_OUT) \
	    --tech-lef $(BLOCK_LEF_TECH) $(BLOCK_LEF_NOTCH_OPTION)

# CHECK
BLOCK_LEF ?= $(BLOCK_LEF_OUT)

block-lef-check:
	$(PYTHON) $(BLOCK_LEF_ROOT)/scripts/check_block_lef.py $(BLOCK_LEF) $(BLOCK_LEF_NOTCH_OPTION)
