# ntt_engine_256x32 flow settings

# Every setting of ntt_engine holds but the memories and the outline.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Memories
# Each memory of the RTL is two 256x32 macros, the low word in u_ram_low.
export SRAM_MASTER = fakeram7_256x32
export SRAM_INSTANCES = *.u_sram.u_ram_low *.u_sram.u_ram_high
export SRAM_MODEL = tests/models/fakeram7_256x32.v

# Floorplan
export DIE_AREA = 0 0 196.128 122.580
export CORE_AREA = 1.080 1.080 195.048 121.500

# Power grid
# The base's grid, with its upper straps centred on the core (193.968 x
# 120.42 um): 18 pairs of M7 straps span 17 x 10.8 + 1.088 = 184.688 um, 9
# pairs of M9 straps 8 x 21.6 + 3.2 = 176 um across it and 6 pairs of M8
# straps 5 x 21.6 + 3.2 = 111.2 um up it, each centred and put on the 0.054 um
# site grid. The base's M5 pitch of 5.4 um leaves an 8.36 um macro one pair of
# straps over its M4 supply stripes where it sits badly, so each macro takes
# M5 straps of its own at 2.7 um, three pairs from 0.3 um inside its edge.
export PDN_M7_OFFSET = 4.644
export PDN_MESH_OFFSET = 8.964
export PDN_M8_OFFSET = 4.59
export PDN_SRAM_M5_PITCH = 2.7

# Placement
# The soft blockage at each channel mouth reaches 10 um into the band in
# place of the base's 6 um. At 6 um the output staging's clock gates and
# buffers stood at the foot of the twiddle table's channel, where its read
# data and the band's horizontal traffic cross an M5 strap column, and
# global routing left 2 tracks of M4 overflow there; at 10 um it left 1
# track elsewhere, the tree's skew fell from 35.7 to 23.2 ps and the wire
# from 423 to 408 mm (record sram-256x32-1).
export CHANNEL_MOUTH = 9.0

# Spare groups
# Five stripes of the base's 28 um grid give each of the ten pin channels two
# groups a row and the spares 1.9% of the cells. At 30.2 um the core's
# 120.42 um takes four stripes, one through each macro row and two along the
# band's edges, which reach the channels' band ends.
export SPARE_PITCH = 30.2

# Clock tree
# This level builds to 30 ps without looking at the data paths: at 35 ps
# sign-off read 47.8 ps of skew, and the timing-driven tree stood one level
# deeper than ntt_engine's and drew 0.47 mW more at full load (records
# sram-256x32-1 and power-256x32-1).
export CLOCK_SKEW_LIMIT = 30
export CLOCK_TREE_TIMING_DRIVEN = 0
