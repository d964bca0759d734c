HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad

.PHONY: result-pins scan-chains

# HAND-OFF REPORTS
# Both read the signed-off views of the routed design. The flow's own 6_final.odb or 6_final.v can be
# given instead, for example RESULT_PINS_ODB=build/bamberg_mxu/results/asap7/bamberg_mxu/base/6_final.odb.
HANDOFF_OUT ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_TOP ?= $(HANDOFF_ROOT)/build/signoff/bamberg_mxu/layout
HANDOFF_TILE ?= $(HANDOFF_ROOT)/build/signoff/mxu_tile/layout

# RESULT PINS
# Only OpenROAD's Python can import odb, so the script runs inside it.
RESULT_PINS_ODB ?= $(HANDOFF_TOP)/final.odb
RESULT_PINS_OUT ?= $(HANDOFF_OUT)/result_pins.txt

result-pins:
	$(OPENROAD) -python -no_init -no_splash -threads 1 -exit $(HANDOFF_ROOT)/scripts/result_pins.py \
	    --odb $(RESULT_PINS_ODB) --out $(RESULT_PINS_OUT)

# SCAN CHAINS
SCAN_CHAINS_TOP_NETLIST ?= $(HANDOFF_TOP)/final.v
SCAN_CHAINS_TILE_NETLIST ?= $(HANDOFF_TILE)/final.v
SCAN_CHAINS_COUNT ?= 17
SCAN_CHAINS_OUT ?= $(HANDOFF_OUT)/scan_chains.txt

scan-chains:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(HANDOFF_ROOT)/scripts/scan_chains.py \
	    --top-netlist $(SCAN_CHAINS_TOP_NETLIST) --tile-netlist $(SCAN_CHAINS_TILE_NETLIST) \
	    --chains $(SCAN_CHAINS_COUNT) --out $(SCAN_CHAINS_OUT)
