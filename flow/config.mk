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

# Timing corners: setup at SS, hold at SS and FF. The macros have one typical view, read at both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FLOW_SDC = $(PROJECT_DIR)/constraints/func.sdc
export SKIP_REPORT_METRICS = 1

# Floorplan: a 2:1 die at 52% starting utilization, from the outline that flow/outline.tcl derives
export OUTLINE_UTILIZATION = 52
OUTLINE ?= $(PROJECT_DIR)/flow/outline.mk
-include $(OUTLINE)
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export PIN_ORDER_FILE = $(PROJECT_DIR)/flow/pin_order.txt
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_BAND = 85
export MACRO_CHANNEL = 8
export MACRO_TIER_GAP = 1.0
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
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_done.tcl

# Clock tree: BUFx12 buffers, clock wires priced as M5. The SRAM clock pins leave the tree while it is
# built and are then hung on its nets so that each pin leads the flops beside it by the macro's
# internal clock latency.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_done.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MACRO_CLOCK_LEAD = 40
export CLOCK_SKEW_TARGET = 80
export CLOCK_LATENCY_TARGET = 350

# Timing repair after the tree and at global route
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Global and detailed routing
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_done.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_prepare.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_done.tcl

# Final reports and GDS. The fenced-response register files have no layout.
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_done.tcl
export GDS_ALLOW_EMPTY = fake.*
