# Mizzen-PRQ layout settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME = mizzen_prq
export DESIGN_NICKNAME = mizzen_prq
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Libraries: SS corner, LVT first for flops and the clock tree, SLVT for logic
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
MACROS = fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Floorplan: a 2:1 die at 52% starting utilization, from the outline that flow/outline.tcl derives
export OUTLINE_UTILIZATION = 52
OUTLINE ?= $(PROJECT_DIR)/flow/outline.mk
-include $(OUTLINE)
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export PIN_ORDER_FILE = $(PROJECT_DIR)/flow/pin_order.txt
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_BAND = 84
export MACRO_CHANNEL = 8
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 2

# Power grid
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/floorplan_done.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAINS = 16
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/placed.tcl
