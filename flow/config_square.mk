# ntt_engine_square flow settings

# Every setting of ntt_engine holds but the outline.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan
# A square die sized like the base's: release 2.1's netlist at 53% starting
# utilization of the core, the core four rows inside the die, on pairs of rows
# and on sites (flow/outline.py --aspect 1.0; specification, Square outline).
export DIE_AREA = 0 0 154.980 154.980
export CORE_AREA = 1.080 1.080 153.900 153.900
