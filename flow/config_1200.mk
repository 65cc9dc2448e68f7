# ntt_engine_1200 flow settings (the 833.3 ps grade)

# Every common setting holds; this file names the settings of this grade that
# its build may set apart from the other levels: the tree builder's limit and
# mode, and the ECO stage's margins. Each stage reads them through make from
# this file (flow/settings.mk), so that a value set here reaches no other
# level.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree (record clock-tree-2)
export CLOCK_SKEW_LIMIT = 35
export CLOCK_TREE_TIMING_DRIVEN = 1

# ECO stage: hold margins (ps) at every end and, beyond it, at the SRAM data
# inputs, and the setup margins of the threshold swaps and of the repair
export ECO_HOLD_MARGIN = 4
# The recovered build's extraction read the SRAM inputs up to 4.4 ps more
# hold than sign-off where sign-off keeps under 20 ps (1.6 ps at the one
# address pin that sign-off read at -0.8 ps, run signoff-23), so the repair
# pads them 4 ps beyond its margin, as the square's does (flow/sram_hold_margin.tcl,
# make sram-inputs; record recovery-2)
export ECO_SRAM_HOLD_MARGIN = 4
export VT_SETUP_MARGIN = 20
export ECO_SETUP_MARGIN = 12

# Area and power recovery on the routed block (record recovery-2, attempt 3):
# timing repair's buffers go where the routed setup keeps 40 ps and hold 20
# ps, and cells are sized down where setup keeps 20 ps, the threshold swaps'
# margin
export ECO_RECOVER_MARGIN = 40
export ECO_RECOVER_HOLD_MARGIN = 20
export ECO_RECOVER_SIZE_MARGIN = 20
