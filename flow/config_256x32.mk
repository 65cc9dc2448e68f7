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
# Every 8.36 um macro takes at least two M5 straps of each rail over its M4
# supply stripes (from 0.048 to 8.312 um across it), which a pitch of at most
# (8.264 - 0.312) / 2 = 3.98 um gives wherever the macro sits: 3.6 um. The
# upper straps keep the base's pitches and sit evenly on the core
# (193.968 x 120.42 um): 18 pairs of M7 straps span 17 x 10.8 + 1.088 =
# 184.688 um, 9 pairs of M9 straps 8 x 21.6 + 3.2 = 176 um across it and 6
# pairs of M8 straps 5 x 21.6 + 3.2 = 111.2 um up it, each centred and put on
# the 0.054 um site grid.
export PDN_M5_PITCH = 3.6
export PDN_M7_OFFSET = 4.644
export PDN_MESH_OFFSET = 8.964
export PDN_M8_OFFSET = 4.59

# Spare groups
# Five stripes of the base's 28 um grid give each of the ten pin channels two
# groups a row and the spares 1.9% of the cells. At 30.2 um the core's
# 120.42 um takes four stripes, one through each macro row and two along the
# band's edges, which reach the channels' band ends.
export SPARE_PITCH = 30.2
