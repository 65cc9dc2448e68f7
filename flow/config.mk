# Flow settings common to every level
#
# Each level has a settings file of its own that includes this one:
# flow/config_1067.mk (ntt_engine), flow/config_1200.mk (ntt_engine_1200),
# flow/config_square.mk and flow/config_256x32.mk. The project's stages read
# every setting through make from the level's own file (flow/settings.mk).

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = ntt_engine
export DESIGN_NICKNAME = ntt_engine
export PLATFORM = asap7

# Memories
# Every script finds the SRAM macros from these settings: the macro, the
# instance names of the macros that hold one memory of the RTL, low bits
# first, and the macro's simulation model for the project's own simulations.
export SRAM_MASTER = fakeram_256x64
export SRAM_INSTANCES = *.u_sram.u_ram
export SRAM_MODEL = tb/models/fakeram_256x64.v

# Libraries
# Slow corner for setup, fast corner for hold. The SRAM has one typical view,
# read at both corners and derated by the constraints.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MASTER).lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/setrc.tcl

# Synthesis
# The netlist comes from the project's own synthesis step.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/flow/synth/ntt_engine.synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/ntt_engine.sdc
export CONSTRAINTS = $(SDC_FILE)

# Floorplan
# The die is 1.6 times as wide as tall, sized by the first synthesis for 53%
# utilization of the core (runs/floorplan.rst). The core keeps four rows from the
# die edge so that only the M9 straps reach it, and the SRAMs sit on the core edge.
export DIE_AREA ?= 0 0 193.536 120.960
export CORE_AREA ?= 1.080 1.080 192.456 119.880
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Pitch of the M5 straps, and offsets of the first VSS strap of the M7 straps
# (10.8 um pitch) and of the M8/M9 mesh (21.6 um pitch) from the core's corner,
# M9 across the core's width and M8 up its height
export PDN_M5_PITCH = 5.4
export PDN_M7_OFFSET = 2.7
export PDN_MESH_OFFSET = 5.4
export PDN_M8_OFFSET = $(PDN_MESH_OFFSET)
export PDN_SRAM_M5_PITCH =

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/regions.tcl
export CHANNEL_MOUTH = 5.0
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export SPARE_PITCH = 28.0
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R

# Spread the cells at half density, and have routability-driven placement swell
# cells until its routes estimate 75% of the capacity rather than all of it. At
# 0.60 the band carried the traffic between the two halves of the die and global
# route overflowed there (run route-6).
export PLACE_DENSITY = 0.50
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.75

# Global route
# The stage ends by counting the overflow left for detailed routing.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/final_route.tcl

# Routing layers
# Signals use M2 to M7 over the M1 rails, and M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
# The plan (specification, Clock tree) places the bank gates, the trunk and the
# root before the tree is built. The tree takes LVT buffers only, no inverters
# or delay cells, in clusters of at most 32 sinks within 25 um, and its nets get
# the project's own routing rule after it.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_size 32 -sink_clustering_max_diameter 25 $(CLOCK_TREE_OPTIONS)

# The skew limit that the tree builder builds to (ps), and whether it looks at
# the data paths while it balances (1) or not (0). tools/tools.mk turns them
# into the builder's options. The limit is the plan's 40 ps less the largest
# rise from the builder's own estimate to sign-off's skew that the level has
# shown (records clock-tree-2, square-1 and sram-256x32-1).
export CLOCK_SKEW_LIMIT = 35
export CLOCK_TREE_TIMING_DRIVEN = 1

# Port budgets follow the built tree, so the constraints are read again after it
# with the tree marked as built, before timing repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# Hold repair
# Before detailed routing the estimate of hold reads single endpoints of the
# units up to 28.9 ps below sign-off after global routing (run hold-1), so the
# repairs after the tree and after global routing leave every end that misses
# by less than 30 ps to the last repair, which runs on the routed block with
# extracted parasitics (flow/eco.tcl). At 15 ps, 8 of the 152 hold buffers of
# ntt_engine_1200 were excess in sign-off's timing, all put in before
# detailed routing (run recovery-1).
export HOLD_SLACK_MARGIN = -30
export ECO_HOLD_MARGIN = 4
export ECO_SRAM_HOLD_MARGIN = 0

# ECO stage
# Cells go to a higher threshold where setup keeps VT_SETUP_MARGIN (ps) on
# extracted wires (run recovery-1). The ECO repairs setup on extracted wires
# to ECO_SETUP_MARGIN (ps); sign-off read the routed block from 4 ps below to
# 5 ps above the flow (run recovery-1).
export VT_SETUP_MARGIN = 20
export ECO_SETUP_MARGIN = 12
# Area and power recovery on the routed block (flow/area_recover.tcl): timing
# repair's buffers go where setup keeps ECO_RECOVER_MARGIN (ps) and hold
# ECO_RECOVER_HOLD_MARGIN (ps), and cells are sized down where setup keeps
# ECO_RECOVER_SIZE_MARGIN (ps); empty: off
export ECO_RECOVER_MARGIN =
export ECO_RECOVER_HOLD_MARGIN =
export ECO_RECOVER_SIZE_MARGIN =
