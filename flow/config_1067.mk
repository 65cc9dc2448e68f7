# ntt_engine flow settings (the 937.5 ps grade)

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
# The flow's extraction reads the SRAM inputs more hold than sign-off: 2.4 ps
# at the table SRAM write data input that sign-off held at +0.05 ps (run
# signoff-22), and up to 4.4 ps in ntt_engine_1200 (record recovery-2), so
# the repair pads them 4 ps beyond its margin, as the other grade's and the
# square's do (flow/sram_hold_margin.tcl)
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
