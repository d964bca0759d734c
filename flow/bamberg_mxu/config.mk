export PLATFORM = asap7
export DESIGN_NAME = bamberg_mxu
export DESIGN_NICKNAME = bamberg_mxu

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_SCRIPTS = $(PROJECT_ROOT)/flow/bamberg_mxu
export SHARED_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# SOURCES
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
    mxu_sync.sv \
    mxu_clock_gate.sv \
    mxu_sram.sv \
    mxu_load.sv \
    mxu_sequencer.sv \
    mxu_network.sv \
    mxu_gather.sv \
    mxu_ring.sv \
    mxu_lfsr.sv \
    mxu_pe.sv \
    mxu_drain_lane.sv \
    mxu_tile.sv \
    bamberg_mxu.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/bamberg_mxu.func.sdc
export TOP_SDC = $(SDC_FILE)

# MACROS
# The tile is hardened on its own. Its RTL is read only to be replaced by a black box, and the top
# takes the abstract from the tile's build.
export TILE_RESULTS ?= $(PROJECT_ROOT)/build/mxu_tile/results/asap7/mxu_tile/base
export TILE_LEF ?= $(TILE_RESULTS)/mxu_tile.lef
export TILE_SLOW_LIB ?= $(TILE_RESULTS)/mxu_tile_slow.lib
export TILE_FAST_LIB ?= $(TILE_RESULTS)/mxu_tile_fast.lib
export TILE_TYPICAL_LIB ?= $(TILE_RESULTS)/mxu_tile_typical.lib
export TILE_GDS ?= $(TILE_RESULTS)/6_final.gds
export TILE_INSERTION_FILE ?= $(TILE_RESULTS)/insertion_delay.txt
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SYNTH_BLACKBOXES = mxu_tile
export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export ADDITIONAL_GDS = $(TILE_GDS)

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_SCRIPT = $(SHARED_SCRIPTS)/synth.tcl
export TILE_CLOCK_GATE_MIN_FLOPS = 4

# SCAN
# The shared swap script finds its helpers under TILE_SCRIPTS. The chains are stitched after global
# placement, by location.
export TILE_SCRIPTS = $(SHARED_SCRIPTS)
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/scan_stitch.tcl

# CORNERS FOR REPAIR
# The fakeram has a typical view only, so it stands in both lists.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_FAST_LIB)
# The typical list serves only the top's timing view at TT.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_TYPICAL_LIB)
# Slew is repaired to 30% under the limit. Repaired to the limit at global route, 122 pins were over it
# once routed, up to 0.45 ns against 0.32 (a buffer driving 130 gates across the gather unit).
export SLEW_MARGIN = 30

# FLOORPLAN
# The die is the L's bounding rectangle, 6 x 4 places of one tile and one channel each. The core starts
# one row above the die's south edge, because a rail on the die edge loses its vias.
export TOP_CHANNEL = 10
export TOP_PIN_CHANNEL = 12
TOP_TILE_SIDE := $(or $(shell sed -n 's/^ *SIZE \([0-9.]*\) BY.*/\1/p' $(TILE_LEF) 2>/dev/null | head -1),67)
TOP_PITCH := $(shell awk 'BEGIN { print $(TOP_TILE_SIDE) + $(TOP_CHANNEL) }')
export DIE_AREA := $(shell awk 'BEGIN { print 0, 0, 6 * $(TOP_PITCH), 4 * $(TOP_PITCH) }')
export CORE_AREA := $(shell awk 'BEGIN { print 0, 0.27, 6 * $(TOP_PITCH), 4 * $(TOP_PITCH) }')
export FOOTPRINT_TCL = $(TOP_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(TOP_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(TOP_SCRIPTS)/pdn.tcl
# Rows end 1.1 um above and below a macro, 0.1 um beyond the power grid's 1 um SRAM halo. With rows
# ending at the halo itself, the first row above the spine's east SRAM column had its VSS rail 32 nm
# above the halo, too close for a strap's via stack, and that rail was fed from 22 um away: the static
# VSS drop there was 2.08%.
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1.1

# ROUTING LAYERS
# Signals stay on M2 to M7 and the grid owns M8 and M9.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_RESIZE_TCL = $(TOP_SCRIPTS)/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_SCRIPTS)/post_place.tcl

# CLOCK TREE AND REPAIR MARGINS
# The clock tree's settings and the repair margins are kept in a file of their own, which is an input
# of the clock tree stage only, so that a change to them rebuilds the top from the clock tree on.
include $(PROJECT_ROOT)/flow/bamberg_mxu/clock.mk

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/post_grt.tcl

# REPORTS
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/layer_rc.tcl
