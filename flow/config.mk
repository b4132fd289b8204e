# Tortona-UTP flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR ?= $(PROJECT_DIR)/build/tortona

export DESIGN_NAME = tortona
export PLATFORM = ihp-sg13g2
export WORK_HOME = $(BUILD_DIR)/flow

# Runs beside each other share the machine, so every layout step keeps to eight threads.
export NUM_CORES = 8

# Design
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/tortona.v
export SDC_FILE = $(TIMING_SDC)

# Bound scan_en and test_mode instead of holding them at 0, so that the shift paths get hold repair too.
export TEST_PORTS_FREE = 1

# SRAM views, taken from the kit since the platform lacks the 512x32
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# Setup is repaired at the slow corner and hold at the fast one.
export CORNERS = slow fast

# Input pads would otherwise serve the repair steps as buffers.
export DONT_USE_CELLS += sg13g2_IOPad*

# Floorplan
include $(BUILD_DIR)/floorplan/floorplan.mk
export FLOORPLAN_DATA = $(BUILD_DIR)/floorplan/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/io_placement.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# Keep the link delay cells, which repair would otherwise take for spare buffers.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/keep_cells.tcl

# Swap the flops for their scan twins before placement, so that placement and repair see their size and
# timing.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# SRAMs, keep-out and grid
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_placement.tcl

# A halo of 10 um keeps each SRAM's pins reachable and leaves 80 um of rows in every channel for the bank
# interface registers.
export MACRO_PLACE_HALO = 10 10

# The SRAMs are placed by the floorplan. Zero halos keep the macro placer from growing its own halos into
# the channels and the spine, which would push the bank interface registers away from the pins.
export RTLMP_ARGS = -halo_width 0 -halo_height 0
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Spare-cell islands, placed after global placement (SPARE_CELLS = 0 leaves them out): two beside each unit
# that a fix is most likely to need, and the rest where the logic lies farthest from an island. 28 islands
# of 24 cells and the spare clock's four come to 2.3% of synthesis's logic cells.
export SPARE_CELLS ?= 1
export SPARE_SITES_SCRIPT = $(PROJECT_DIR)/scripts/spare_sites.py
export SPARE_ISLANDS = 28
export SPARE_ISLANDS_PER_UNIT = 2

# Place
# The pads already buffer the ports.
export DONT_BUFFER_PORTS = 1

# The cells fill about two fifths of the free rows. A target density of 0.6 keeps each unit together near
# its pads and SRAMs instead of spreading it over the whole core.
export PLACE_DENSITY = 0.60

# The pads fix every port, so the flow skips placement without them, and the first global placement is
# the one that this hook follows. It stitches the scan chains and places the spare-cell islands.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_hooks.tcl

# Clock tree
# The Liberty fanout limit of 8 binds the tree's leaves too, and the root needs a buffer distance.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Repair after the tree in a hook of its own, which reads the constraints again once the tree is built.
# The flow unsets SDC_FILE by then, so the path goes under a name of the project's.
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC := $(PROJECT_DIR)/constraints/tortona_func.sdc
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# Hold keeps a margin for the wires that routing adds. The ECO stage repairs hold again on the
# extracted wires, so this margin need not cover the SRAM inputs' whole change with extraction. At 0.1 ns
# half of the scan input hold buffers sat between flops clocked within 0.05 ns of each other. Setup keeps
# a little margin too.
export HOLD_SLACK_MARGIN = 0.07
export SETUP_SLACK_MARGIN = 0.05

# Route
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl

# Metal fill for density, also between the core and the pads, and kept out of the monitor keep-out below
# TopMetal1
export USE_FILL = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/metal_fill.tcl

# Fill the rows with decap cells where they fit. Their Activ, GatPoly and Metal1 are denser than the filler
# cells', which the global density rules need, and they hold charge on the rails. They are placed before
# each detailed route, since decap cells placed after routing broke rule M1.b.
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
