export PLATFORM = asap7
export DESIGN_NAME = mxu_tile
export DESIGN_NICKNAME = mxu_tile

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TILE_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# SOURCES
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
    mxu_tile.sv \
    mxu_pe.sv \
    mxu_drain_lane.sv \
    mxu_lfsr.sv \
    mxu_clock_gate.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/mxu_tile.func.sdc
export TILE_SDC = $(SDC_FILE)

# SYNTHESIS
# The slow corner's Liberty sets the mapping, because the platform defaults to the fast one.
# SLVT is left out, because with it ABC made 28.3% of the cells SLVT (the cap is 28%) while the
# placed tile still had 158 ps of setup slack.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_SCRIPT = $(TILE_SCRIPTS)/synth.tcl
export TILE_CLOCK_GATE_MIN_FLOPS = 4

# CORNERS FOR REPAIR
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# The typical corner is used only for the tile's timing view at TT, which sign-off's power and
# crossing runs at the top read.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# FLOORPLAN
# The floorplan script sizes the core again after the scan swap. This setting only gives the first outline.
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 1
export TILE_UTILIZATION = 0.58
export TILE_CORE_MARGIN = 1.08
export FOOTPRINT_TCL = $(TILE_SCRIPTS)/tile_floorplan.tcl
export PDN_TCL = $(TILE_SCRIPTS)/tile_pdn.tcl

# ROUTING LAYERS
# The tile keeps to M1 to M5 so that the top can route M6 and M7 over it.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# PLACEMENT
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TILE_SCRIPTS)/scan_stitch.tcl
# The scan enable gets its buffer tree in repair_design (see the script).
export PRE_RESIZE_TCL = $(TILE_SCRIPTS)/scan_en_tree.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_SCRIPTS)/connect_supplies.tcl
export TILE_SCAN_CHAINS = 4

# CLOCK TREE AND REPAIR MARGINS
# The clock tree's settings and the repair margins are kept in a file of their own, which is an input
# of the clock tree stage only, so that a change to them rebuilds the tile from the clock tree on.
include $(PROJECT_ROOT)/flow/mxu_tile/clock.mk
