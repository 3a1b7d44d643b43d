# Mizzen-PRQ layout settings, derivative with 32 walk entries

# The derivative's own outline, frozen by committing
OUTLINE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/outline_w32.mk
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk

# Timing views: the SRAMs' derived views, with their internal clock latency, at both corners
MACRO_VIEWS_DIR = $(PROJECT_DIR)/build/flow/macro_views
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(MACRO_VIEWS_DIR)/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan: 52% of the synthesized cells, the spare cells (37 clusters of 2.67 um2) and the macros, in the largest die that
# keeps two copies side by side in 300 um of the bump grid. A synthesis that needs more than 52.5%
# of that die stops before the floorplan.
export OUTLINE_DIE_MAX = 44910
export OUTLINE_UTILIZATION_MAX = 52.5
export OUTLINE_SPARE_AREA = 98.7
export OUTLINE_CHECK = 1

# Spare cells from the derivative's own cluster list. The clusters are placed after the first
# placement and moved again to their units' shares after the timed one: left to the timed placement,
# the scan chains drew three clusters 139 to 213 um from their units.
export SPARE_CELLS = 1
export SPARE_CLUSTERS = $(PROJECT_DIR)/flow/spare_clusters_w32.txt
export SPARE_RECENTRE = 1

# SRAM clock taps: a lead for each macro, set at SS. The request records lead by more than their
# 40 ps of internal latency, since their read data into the walk table limits the derivative.
export MACRO_TAP_TABLE = $(PROJECT_DIR)/flow/clock_taps_w32.tcl
export MACRO_TAP_DELAYS = 4

# Timing repair margins. Setup is repaired to 60 ps, which keeps the SRAM groups' 55 ps guard band.
# Hold keeps the block's 10 ps margin at FF and SS.
export SETUP_SLACK_MARGIN = 60
