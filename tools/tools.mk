# Tool commands

# Synthesis (gatesyn), placement and routing (laypnr), equivalence (eqcheck)
OPENROAD_EXE := $(shell command -v laypnr)
SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIZE = NUM_CORES=$(THREADS) gatesyn $(SYNTH_SCRIPT)
EQUIVALENCE = THREADS=$(THREADS) bash tools/eqcheck.sh
