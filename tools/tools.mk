# Tool commands

# Synthesis (gatesyn), placement and routing (laypnr), equivalence (eqcheck)
OPENROAD_EXE := $(shell command -v laypnr)
SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIZE = NUM_CORES=$(THREADS) SYNTH_VTS='$(SYNTH_VTS)' SYNTH_SEED=$(SYNTH_SEED) SYNTH_TRIES=$(SYNTH_TRIES) gatesyn $(SYNTH_SCRIPT)
EQUIVALENCE = THREADS=$(THREADS) bash tools/eqcheck.sh

# Skew target of the clock plan, for the tree builder
CLOCK_TREE_OPTIONS := -max_skew 25

# Simulation (poppy) of the unit benches, the scan shift and the reset check;
# scripts run outside make take the same wrapper by default
export SIMULATE := $(CURDIR)/tools/simulate.sh
