# ntt_engine_square flow settings

# Every setting of ntt_engine holds but the outline.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan
# A square die sized like the base's: release 2.1's netlist at 53% starting
# utilization of the core, the core four rows inside the die, on pairs of rows
# and on sites (flow/outline.py --aspect 1.0; specification, Square outline).
export DIE_AREA = 0 0 154.980 154.980
export CORE_AREA = 1.080 1.080 153.900 153.900

# Power grid
# The upper straps keep the base's pitches and sit evenly on the square core
# (152.82 um): 14 pairs of M7 straps span 13 x 10.8 + 1.088 = 141.488 um and
# 7 pairs of M8 or M9 straps 6 x 21.6 + 3.2 = 132.8 um, each centred and put
# on the 0.054 um site grid.
export PDN_M7_OFFSET = 5.67
export PDN_MESH_OFFSET = 9.99

# Clock tree
# The square outline builds to 30 ps: at 35 and 40 ps the builder gave the
# release placement one and the same tree, and sign-off read 43.1 ps of
# skew; at 30 ps it read 33.4 ps (record square-1).
export CLOCK_SKEW_LIMIT = 30

# Hold repair
# The ECO's extraction read the SRAM data inputs 3.2 ps more hold than
# sign-off, where the table store's write data crosses the band to both
# table SRAMs, so its repair pads them 4 ps beyond its margin
# (flow/sram_hold_margin.tcl, record square-1).
export ECO_SRAM_HOLD_MARGIN = 4
