export DESIGN_NAME = vologda_l1d
export DESIGN_NICKNAME = vologda_l1d
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow
export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export FLOW_DEF ?= $(WORK_HOME)/vologda_l1d_placed.def
export FLOW_NETLIST ?= $(WORK_HOME)/vologda_l1d_placed.v

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/vologda_l1d.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/vologda_l1d.sdc
export FLOW_SDC := $(SDC_FILE)

# memories, from the PDK because the platform lacks the 512x16 macro
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_1P_512x64_c2_bm_bist \
             RM_IHPSG13_1P_512x16_c2_bm_bist \
             RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)

# timing corners
export CORNERS = slow fast

# outline
export START_UTILIZATION = 53
# Every layout keeps release 1.1's die and core, which the chip has reserved,
# so a new netlist changes the starting utilization and not the outline.
export CORE_SIZE = 2224.32 1391.04
export CORE_WIDTH_TO_HEIGHT = 1.6
# The margins hold the ring and put the core on the site, row and track grid.
export CORE_MARGIN_X = 20.16
export CORE_MARGIN_Y = 22.68
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl

# tracks and routing layers
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# scan flops and pins
export SCAN_CHAINS = clk 7 reg_clk 1
export SCAN_SYNC_FIRST_STAGE = *first_stage*
export SCAN_CELL_MAP = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
                       sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
                       sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
                       sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PIN_ORDER = $(FLOW_SCRIPTS)/pin_order.txt
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl

# macro columns
export SOUTH_STRIP = 25
export DATA_CHANNEL = 100
export TAG_CHANNEL = 70
# Back-to-back macros stand 35 um apart, so rows for spare cells stay between
# their halos. The row cut keeps no row in a 30 um gap, where only one row
# would fit between the 10 um halos. The parity pair stands side by side.
export MACRO_GAP = 35
export PAIR_GAP = 5
export MACRO_HALO = 10
# The macro placer soft-blocks the halo of fixed macros and so would empty
# the channels; the row cut keeps MACRO_HALO instead.
export MACRO_PLACE_HALO = 0 0
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/pin_cells.tcl

# power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# repair of slew, load and wire length before the tree
# Repair keeps a fifth of each slew limit in hand for the routed wires. No
# wire is longer than the smallest buffer drives within the data-path limit
# at the slow corner.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export MAX_WIRE_LENGTH = 800

# clock tree, routing and finishing
include $(FLOW_SCRIPTS)/route.mk
