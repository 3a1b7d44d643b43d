# Mizzen-PRQ layout settings, 900 MHz

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk

# Timing views: the SRAMs' derived views, with their internal clock latency, at both corners
MACRO_VIEWS_DIR = $(PROJECT_DIR)/build/flow/macro_views
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(MACRO_VIEWS_DIR)/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan: 52% of the synthesized cells, the spare cells (33 clusters of 2.67 um2) and the macros,
# inside the area held for the block
export OUTLINE_SPARE_AREA = 88.0
export OUTLINE_DIE_MAX = 42831

# Spare cells, placed after the first global placement and stitched with the other flops
export SPARE_CELLS = 1

# SRAM clock taps: a lead for each macro, set at SS, from the grade's table. On global routes a tap
# buffer stays where it was legalized, and the queue store's lower tier, tapped at the root with two
# delay buffers, still led by 92 ps against 65 at 1,100 MHz; four delay buffers reach the table.
export MACRO_TAP_TABLE = $(PROJECT_DIR)/flow/clock_taps_1100.tcl
export MACRO_TAP_DELAYS = 4

# Timing repair margins. Setup is repaired to 60 ps, which keeps the SRAM groups' 55 ps guard band.
# Hold keeps the block's 10 ps margin; the SRAM inputs that routing leaves under it are mended by the
# ECO stage on the routed database.
export SETUP_SLACK_MARGIN = 60
