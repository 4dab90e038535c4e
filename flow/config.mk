# Stock flow settings for dpd_tile

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_BUILD ?= $(abspath $(FLOW_DIR)/../build/dpd_tile)

# Design
export PLATFORM = asap7
export DESIGN_NAME = dpd_tile
export DESIGN_NICKNAME = dpd_tile

# Netlist and constraints
# Synthesis runs ahead of the flow, so its netlist stands in for the flow's.
export SYNTH_NETLIST_FILES = $(TILE_BUILD)/synth.v
export SDC_FILE = $(TILE_BUILD)/synth.sdc

# The flow drops SDC_FILE before the clock tree step, so the repair after
# the tree reads the constraints under this name.
export TILE_SDC_FILE = $(TILE_BUILD)/synth.sdc

# Libraries
# The first Vt gives the tap, tie and fill cells.
export ASAP7_USE_VT = LVT RVT SLVT

# The platform falls back to the fast corner where one library list is read.
export CORNER = WC

MACRO_NAMES = fakeram_256x128 fakeram7_256x32 fakeram7_64x28
MACRO_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Floorplan
export MAX_ROUTING_LAYER = M7
-include $(FLOW_DIR)/floorplan.mk
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl

# Placement
# The target density equals the starting utilization of the outline.
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/post_global_place.tcl

# Clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl

# Repair waits until the constraints have been read again with the tree
# built, because the port budgets follow the tree's mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# Routing and the final steps
include $(FLOW_DIR)/route.mk

# Every stage
export NUM_CORES ?= 8
export SKIP_REPORT_METRICS = 1
