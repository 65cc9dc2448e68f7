# Tool commands

# Synthesis (gatesyn), placement and routing (laypnr), equivalence (eqcheck)
OPENROAD_EXE := $(shell command -v laypnr)
SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIZE = NUM_CORES=$(THREADS) SYNTH_VTS='$(SYNTH_VTS)' SYNTH_SEED=$(SYNTH_SEED) SYNTH_TRIES=$(SYNTH_TRIES) gatesyn $(SYNTH_SCRIPT)
EQUIVALENCE = THREADS=$(THREADS) bash tools/eqcheck.sh

# The draw of synthesis that stood in a build, by synthesis's FLOW-047 note
# (0, synthesis's default order, where it built one draw). A metal revision
# or spare trial synthesizes its patched sources with that draw alone, so
# that its netlist differs from the base's only where the patch does.
synth_seed = $(or $(shell sed -n 's/.*FLOW-047.* seed \([0-9][0-9]*\) stands.*/\1/p' $(1)/synth/synth.log 2>/dev/null | head -1),0)

# Options of the tree builder (laypnr's clock tree command)
# Each level's settings give the skew limit (CLOCK_SKEW_LIMIT, laypnr's
# -max_skew) and whether the builder looks at the data paths
# (CLOCK_TREE_TIMING_DRIVEN; 0 gives -no_timing); the Makefile reads both
# through make from the level's own settings file. A probe or trial may give
# CLOCK_TREE_OPTIONS on make's command line.
#
# Skew limit of the clock plan
# The builder keeps back its own reserve for legalizing and routing inside
# this limit (CTS-0911: 49 to 52 ps on this block, "a limit of about 61 ps
# leaves room"). At 25 ps the reserve alone was over the limit: over twelve
# trees the builder's count swung with the placement from 614 buffers
# (release 1.3's ntt_engine) to 822, and every revision B build took 716 to
# 822 (CTS-0018); at 40 ps the same placements took 621 to 671 (record
# clock-tree-2). The limit is the project's 40 ps less the largest rise from
# the builder's own skew estimate (CTS-0912) to sign-off's figure in those
# builds (39.4 to 44.4 ps, +5.0 ps).
#
# The square outline takes 30 ps (record square-1). At 35 and at 40 ps the
# builder gave the release placement the same tree, with its own estimate at
# 46.6 ps (CTS-0912) and sign-off's figure at 43.1 ps; at 30 ps it kept the
# limit (30.2 ps) and sign-off read 33.4 ps. The largest rise from the
# builder's estimate to sign-off's figure on this outline was +3.4 ps.
#
# ntt_engine_256x32 takes 30 ps (record sram-256x32-1). At 35 ps the builder
# kept its estimate at 39.7 ps (CTS-0912), over its limit, and sign-off's
# figure was 47.8 ps, a rise of 8.1 ps; at 30 and at 25 ps it built one and
# the same tree, with its estimate at 35.3 ps and sign-off's figure at 37.5 ps.
# The project's 40 ps less the largest rise leaves 31.9 ps (31.7 ps on the
# release floorplan, +8.3 ps at 35 ps). The builder builds this level's tree
# without looking at the data paths (-no_timing): the timing-driven tree put
# the bank gates and the leaves one level deeper than ntt_engine's (847
# buffers, CTS-0017 max level 8), and without it the same placement takes 669
# buffers at ntt_engine's depth, with its estimate at 23.7 ps at 30 and at
# 35 ps, and full-load power falls from 30.19 to 29.72 mW (record
# power-256x32-1).

CLOCK_TREE_OPTIONS := -max_skew $(CLOCK_SKEW_LIMIT)$(if $(filter 0,$(CLOCK_TREE_TIMING_DRIVEN)), -no_timing)

# Simulation (poppy) of the unit benches, the scan shift and the reset check;
# scripts run outside make take the same wrapper by default
export SIMULATE := $(CURDIR)/tools/simulate.sh

