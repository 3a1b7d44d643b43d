# Mizzen-PRQ layout settings, 1,100 MHz grade

# The grade's own outline, frozen by committing
OUTLINE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/outline_1100.mk
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config_900.mk

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/func_1100.sdc
export FLOW_SDC = $(PROJECT_DIR)/constraints/func_1100.sdc

# Timing repair margins. Setup is repaired to 50 ps, which keeps the SRAM groups' 45 ps guard band;
# sign-off read every group equal to or better than the flow on these layouts. Hold keeps the 10 ps
# margin: a 20 ps margin took the hold buffers from 2.7% to 10.1% of the cell area. The SRAM inputs
# that routing leaves under it are mended by the grade's ECO stage.
export SETUP_SLACK_MARGIN = 50

# SRAM clock taps: one tree net feeds at most six. In run 63 the request records, tuned last, found
# the root and the level-2 nets already feeding four taps each, were left on a level-3 net and led by
# 44.7 and 47.6 ps at SS against the table's 70.
export MACRO_TAP_FANOUT = 6
