# Hutchinsonite-NTT build

# Every stage keeps a stamp of what went into it (file contents and settings) and
# is redone only when that stamp changes. RUN=NAME builds in build/flow/NAME
# (build/flow_1200/NAME for GRADE=1200).
RUN ?=
THREADS ?= 7

# Speed grade
# GRADE=1067 builds ntt_engine at 937.5 ps in build/flow, and GRADE=1200 builds
# ntt_engine_1200 at 833.3 ps in build/flow_1200. Synthesis and the flow take
# the period from the SDC through GRADE in the environment.
GRADE ?= 1067
ifeq ($(GRADE),1067)
GRADE_SUFFIX :=
else ifeq ($(GRADE),1200)
GRADE_SUFFIX := _1200
else
$(error GRADE must be 1067 or 1200, not $(GRADE))
endif
export GRADE
MACRO := ntt_engine$(GRADE_SUFFIX)
PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)
STAMP := $(PYTHON) flow/stamp.py

# Revision
# REVISION=base builds the grade from rtl/. REVISION=eco1 makes the metal-only
# ECO eco1 on the grade's routed base, in build/eco1/flow (build/eco1/flow_1200),
# and REVISION=eco2 the second metal revision on eco1's routed database, in
# build/eco2/flow (build/eco2/flow_1200), each from the patched copy that
# eco/apply.py keeps in build/ECO/src. Their levels are ntt_engine_ECO
# (ntt_engine_1200_ECO), and their views keep the macro's name.
REVISION ?= base
BASE_BUILD := build/flow$(GRADE_SUFFIX)
BASE_RESULTS := $(BASE_BUILD)/results/asap7/ntt_engine/base
ifeq ($(REVISION),base)
LEVEL := $(MACRO)
DESIGN_FILE := design$(GRADE_SUFFIX).json
BUILD := $(BASE_BUILD)$(if $(RUN),/$(RUN))
OWN := build/own$(GRADE_SUFFIX)$(if $(RUN),/$(RUN))
else ifneq ($(filter eco1 eco2,$(REVISION)),)
ifeq ($(shell mkdir -p build/$(REVISION) && $(PYTHON) eco/apply.py $(REVISION) build/$(REVISION) > build/$(REVISION)/apply.log 2>&1 && echo ok),)
$(error eco/apply.py could not make the $(REVISION) sources, see build/$(REVISION)/apply.log)
endif
LEVEL := $(MACRO)_$(REVISION)
DESIGN_FILE := build/$(REVISION)/design$(GRADE_SUFFIX).json
BUILD := build/$(REVISION)/flow$(GRADE_SUFFIX)
OWN := build/$(REVISION)/own$(GRADE_SUFFIX)
else
$(error REVISION must be base, eco1 or eco2, not $(REVISION))
endif
RESULTS := $(BUILD)/results/asap7/ntt_engine/base

include tools/tools.mk

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
SDC := constraints/ntt_engine.sdc
NETLIST := $(BUILD)/synth/ntt_engine.synth.v

# Flow settings that the stock flow takes on the command line. The platform
# overwrites DONT_USE_CELLS from its own list, which bars the scan flops. The
# list here keeps the platform's bar on the small xp sizes but frees the HB
# delay cells, which take a fraction of the hold buffers on the scan paths.
DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*
FLOW_VARIABLES := \
  WORK_HOME=$(CURDIR)/$(BUILD) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) \
  NUM_CORES=$(THREADS) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  CLOCK_TREE_OPTIONS='$(CLOCK_TREE_OPTIONS)' \
  DONT_USE_CELLS='$(DONT_USE)'
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk $(FLOW_VARIABLES)
FLOW_TCL := $(OPENROAD_EXE) -exit -no_init -threads $(THREADS)

FLOOR_INPUTS := $(NETLIST) $(SDC) flow/config.mk flow/setrc.tcl flow/macros.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE_INPUTS := flow/regions.tcl flow/pins.tcl flow/scan_stitch.tcl flow/ports.tcl flow/spares.tcl flow/post_global_place.tcl
CTS_INPUTS := flow/clock_tree.tcl flow/clock_nets.tcl flow/post_cts.tcl
ROUTE_INPUTS := flow/final_route.tcl
ECO_INPUTS := flow/eco.tcl flow/setrc.tcl $(SDC)

.PHONY: all synth floorplan place cts route eco final gds views signoff signoff-level signoff-1067 signoff-1200 signoff-eco1 signoff-1200-eco1 signoff-eco2 signoff-1200-eco2 ci-flow check-flow check-floorplan check-floorplan-final check-designs equivalence early overflow-trace clean FORCE
all: place

# Synthesis
$(BUILD)/synth.stamp: FORCE $(if $(GRADE_SUFFIX),check-designs)
	@$(STAMP) $@ $(RTL) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk -- $(RTL) GRADE=$(GRADE)

$(NETLIST): $(BUILD)/synth.stamp
	@echo "== synthesis: $(BUILD)"
	@mkdir -p $(BUILD)/synth
	$(SYNTHESIZE) $(BUILD)/synth $(RTL) > $(BUILD)/synth/synth.log 2>&1 || (tail -30 $(BUILD)/synth/synth.log; exit 1)
	@grep -h "^synthesis:" $(BUILD)/synth/synth.log

synth: $(NETLIST)

# Floorplan, SRAM placement, scan swap and power grid
$(BUILD)/floorplan.stamp: $(NETLIST) FORCE
	@$(STAMP) $@ $(FLOOR_INPUTS) -- "$(FLOW_VARIABLES)" GRADE=$(GRADE)

$(RESULTS)/2_floorplan.odb: $(BUILD)/floorplan.stamp
	@echo "== floorplan: $(BUILD)"
	$(FLOW) do-yosys do-1_synth do-floorplan

floorplan: $(RESULTS)/2_floorplan.odb

# Placement, scan stitching after the first global placement, and the placed DEF
$(BUILD)/place.stamp: $(BUILD)/floorplan.stamp FORCE
	@$(STAMP) $@ $(BUILD)/floorplan.stamp $(PLACE_INPUTS)

$(RESULTS)/3_place.odb: $(BUILD)/place.stamp $(RESULTS)/2_floorplan.odb
	@echo "== placement: $(BUILD)"
	$(FLOW) do-place

$(BUILD)/placed.def: $(RESULTS)/3_place.odb flow/report.tcl
	@echo "== placed DEF and timing: $(BUILD)"
	STAGE_DB=$(RESULTS)/3_place.odb OUT=$(BUILD)/placed CONSTRAINTS=$(SDC) \
	  $(FLOW_TCL) flow/report.tcl > $(BUILD)/placed.log 2>&1 || (tail -30 $(BUILD)/placed.log; exit 1)
	@cat $(BUILD)/placed.summary

place: $(BUILD)/placed.def

# Clock tree, routing and the final database
$(BUILD)/cts.stamp: $(BUILD)/place.stamp FORCE
	@$(STAMP) $@ $(BUILD)/place.stamp $(CTS_INPUTS)

$(RESULTS)/4_cts.odb: $(BUILD)/cts.stamp $(RESULTS)/3_place.odb
	$(FLOW) do-cts

$(BUILD)/cts_slow.def: $(RESULTS)/4_cts.odb flow/report.tcl
	@echo "== clock tree reports: $(BUILD)"
	for corner in fast slow; do \
	  STAGE_DB=$(RESULTS)/4_cts.odb OUT=$(BUILD)/cts_$$corner REPORT_CORNER=$$corner CLOCK_TREE_BUILT=1 CONSTRAINTS=$(SDC) \
	    $(FLOW_TCL) flow/report.tcl > $(BUILD)/cts_$$corner.log 2>&1 || exit 1; \
	  cat $(BUILD)/cts_$$corner.summary; \
	done

cts: $(BUILD)/cts_slow.def

$(BUILD)/route.stamp: $(BUILD)/cts.stamp FORCE
	@$(STAMP) $@ $(BUILD)/cts.stamp $(ROUTE_INPUTS)

# Remove the congestion reports of an earlier run, because the router writes
# one only while overflow is left
$(RESULTS)/5_3_fillcell.odb: $(BUILD)/route.stamp $(RESULTS)/4_cts.odb
	rm -f $(BUILD)/reports/asap7/ntt_engine/base/congestion*.rpt
	$(FLOW) do-5_1_grt do-5_2_route do-5_3_fillcell

route: $(RESULTS)/5_3_fillcell.odb

# ECO on the routed block: the last fixes, with the touched nets routed again
ifeq ($(REVISION),base)
FILL_CELLS := $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
$(BUILD)/eco.stamp: $(BUILD)/route.stamp FORCE
	@$(STAMP) $@ $(BUILD)/route.stamp $(ECO_INPUTS)

$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb $(BUILD)/eco.stamp
	@echo "== ECO: $(BUILD)"
	ROUTED_DB=$(RESULTS)/5_3_fillcell.odb ECO_DB=$@ OUT=$(BUILD)/eco CONSTRAINTS=$(SDC) \
	  HOLD_SLACK_MARGIN=$$(sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/config.mk) \
	  DONT_USE_CELLS="$(DONT_USE)" FILL_CELLS="$(FILL_CELLS)" \
	  $(FLOW_TCL) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || (tail -30 $(BUILD)/eco.log; exit 1)
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc
	@cat $(BUILD)/eco.summary

else
# Metal revisions
# Each revision starts from the routed database of the one before it, as
# released: eco1 from the grade's base, eco2 from eco1. The base is rebuilt from
# the flow of the commit that signed it off. Where the base's inputs are the
# same now, that is the grade's own build; otherwise the commit is unpacked
# under build/eco_start and built there. The tools' documents are no input.
# Either way the base must equal the digest committed at its sign-off, since
# the revisions' masks are made for those base layers.
ECO_BASE_COMMIT := dc5311e
ECO_BASE_INPUTS := rtl constraints tools/tools.mk tools/synth.tcl design.json design_1200.json $(filter-out $(NETLIST),$(FLOOR_INPUTS)) \
  $(PLACE_INPUTS) $(CTS_INPUTS) $(ROUTE_INPUTS) flow/eco.tcl flow/report.tcl flow/stamp.py
ifeq ($(shell git diff --quiet $(ECO_BASE_COMMIT) -- $(ECO_BASE_INPUTS) 2>/dev/null && echo same),same)
ECO_START := .
else
ECO_START := build/eco_start/$(ECO_BASE_COMMIT)
BASE_BUILD := $(ECO_START)/build/flow$(GRADE_SUFFIX)
BASE_RESULTS := $(BASE_BUILD)/results/asap7/ntt_engine/base
endif

.PHONY: eco-base
eco-base:
ifeq ($(ECO_START),.)
	$(MAKE) --no-print-directory REVISION=base GRADE=$(GRADE) gds
else
	@echo "== the base inputs differ from $(ECO_BASE_COMMIT): building its base in $(ECO_START)"
	if [ ! -f $(ECO_START)/Makefile ]; then \
	  mkdir -p $(ECO_START) && git archive $(ECO_BASE_COMMIT) | tar -x -C $(ECO_START); fi
	$(MAKE) -C $(ECO_START) --no-print-directory GRADE=$(GRADE) REVISION=base THREADS=$(THREADS) gds
endif

# eco1 is built by the ECO stage of the commit that released it, as the base is
# by its own. Where eco1's inputs are the same now, this checkout builds it;
# otherwise that commit is unpacked under build/eco_start, its build folders
# are linked to this checkout's base and build/eco1, and it builds build/eco1.
# Either way eco1's routed database must equal the digest of its release build.
ECO1_COMMIT := dc5e7fd
ECO1_INPUTS := $(ECO_BASE_INPUTS) eco/apply.py eco/eco1 eco/base model tb tests/gen_cases.py \
  flow/eco_patch.py flow/eco_functional.tcl flow/eco_edit.tcl flow/eco_route.tcl flow/base_digest.py flow/def_wires.py
ifeq ($(shell git diff --quiet $(ECO1_COMMIT) -- $(ECO1_INPUTS) 2>/dev/null && echo same),same)
ECO1_START := .
else
ECO1_START := build/eco_start/$(ECO1_COMMIT)
endif
ECO1_BUILD := build/eco1/flow$(GRADE_SUFFIX)
ECO1_RESULTS := $(ECO1_BUILD)/results/asap7/ntt_engine/base

ifeq ($(REVISION),eco1)
ifeq ($(ECO1_START),.)
# eco1 on the routed base
# The patch is found by comparing the synthesized netlists of the base and the
# patched RTL, and is applied to the base's routed database, with only the
# changed nets routed again.
ECO_STAGE_INPUTS := flow/eco_patch.py flow/eco_functional.tcl flow/eco_edit.tcl flow/eco_route.tcl flow/base_digest.py \
  flow/def_wires.py eco/base/$(MACRO).digest

$(BUILD)/eco.stamp: eco-base $(NETLIST) FORCE
	@$(STAMP) $@ $(NETLIST) $(BASE_BUILD)/synth/ntt_engine.synth.v $(BASE_RESULTS)/6_final.odb $(ECO_STAGE_INPUTS)

$(RESULTS)/5_route.odb: $(BUILD)/eco.stamp
	@echo "== ECO eco1 on the routed base: $(BUILD)"
	$(PYTHON) flow/base_digest.py --check eco/base/$(MACRO).digest $(BASE_BUILD)/final/ntt_engine.def
	mkdir -p $(BUILD)/eco $(BUILD)/start $(RESULTS)
	cp $(BASE_BUILD)/final/ntt_engine.def $(BUILD)/start/ntt_engine.def
	$(PYTHON) flow/eco_patch.py --scope u_egress --base $(BASE_BUILD)/synth/ntt_engine.synth.v \
	  --patched $(NETLIST) --layout $(BASE_RESULTS)/6_final.v --out $(BUILD)/eco/patch.json \
	  > $(BUILD)/eco/patch.log 2>&1 || (tail -20 $(BUILD)/eco/patch.log; exit 1)
	@grep -v "same function" $(BUILD)/eco/patch.log
	BASE_DB=$(BASE_RESULTS)/6_final.odb EDITS=$(BUILD)/eco/patch.tcl ECO_DB=$@ OUT=$(BUILD)/eco/eco \
	  $(FLOW_TCL) flow/eco_functional.tcl > $(BUILD)/eco/eco.log 2>&1 || (tail -30 $(BUILD)/eco/eco.log; exit 1)
	cp $(BASE_RESULTS)/6_final.sdc $(RESULTS)/5_route.sdc
	@cat $(BUILD)/eco/eco.summary
else
# eco1 from its release commit
# The unpacked commit takes this checkout's base as built, so that its own test
# of the base inputs, which needs this repository, is left out.
FROM_RELEASE := yes
$(BUILD)/release.stamp: eco-base FORCE
	@echo "== eco1's inputs differ from $(ECO1_COMMIT): building eco1 with that commit's flow in $(ECO1_START)"
	mkdir -p build/eco_start build/eco1
	flock build/eco_start/.unpack -c 'test -f $(ECO1_START)/Makefile || { rm -rf $(ECO1_START).part && \
	  mkdir -p $(ECO1_START).part && git archive $(ECO1_COMMIT) | tar -x --no-same-permissions -C $(ECO1_START).part && \
	  mv $(ECO1_START).part $(ECO1_START); }'
	mkdir -p $(ECO1_START)/build
	ln -sfn $(abspath $(BASE_BUILD)) $(ECO1_START)/build/flow$(GRADE_SUFFIX)
	ln -sfn $(CURDIR)/build/eco1 $(ECO1_START)/build/eco1
	$(MAKE) -C $(ECO1_START) --no-print-directory -o eco-base GRADE=$(GRADE) REVISION=eco1 THREADS=$(THREADS) \
	  ECO_START=. BASE_BUILD=build/flow$(GRADE_SUFFIX) BASE_RESULTS=build/flow$(GRADE_SUFFIX)/results/asap7/ntt_engine/base gds
	@$(STAMP) $@ $(RESULTS)/6_final.odb $(BUILD)/final/ntt_engine.def $(BUILD)/final/ntt_engine.gds

$(RESULTS)/6_final.odb $(BUILD)/final/ntt_engine.gds: $(BUILD)/release.stamp
	@test -f $@
endif
endif

ifeq ($(REVISION),eco2)
# eco2 on eco1's routed database
# The start must equal the digest of eco1 as released. The functional patch is
# found by comparing the synthesized netlists of eco1 and the eco2-patched RTL;
# the ingress edits are the ones that eco/eco2/ingress.tcl names for the level.
INGRESS_EDITS ?= eco/eco2/ingress.tcl
ECO2_STAGE_INPUTS := flow/eco_patch.py flow/eco_functional.tcl flow/eco_edit.tcl flow/eco_timing.tcl flow/eco_route.tcl \
  flow/base_digest.py flow/def_wires.py eco/eco1/$(MACRO)_eco1.digest $(INGRESS_EDITS)

.PHONY: eco1-start
eco1-start:
	$(MAKE) --no-print-directory REVISION=eco1 GRADE=$(GRADE) THREADS=$(THREADS) gds

$(BUILD)/eco.stamp: eco1-start $(NETLIST) FORCE
	@$(STAMP) $@ $(NETLIST) $(ECO1_BUILD)/synth/ntt_engine.synth.v $(ECO1_RESULTS)/6_final.odb $(ECO2_STAGE_INPUTS)

$(RESULTS)/5_route.odb: $(BUILD)/eco.stamp
	@echo "== ECO eco2 on eco1's routed database: $(BUILD)"
	$(PYTHON) flow/base_digest.py --check eco/eco1/$(MACRO)_eco1.digest $(ECO1_BUILD)/final/ntt_engine.def
	mkdir -p $(BUILD)/eco $(BUILD)/start $(RESULTS)
	cp $(ECO1_BUILD)/final/ntt_engine.def $(BUILD)/start/ntt_engine.def
	$(PYTHON) flow/eco_patch.py --scope u_egress --base $(ECO1_BUILD)/synth/ntt_engine.synth.v \
	  --patched $(NETLIST) --layout $(ECO1_RESULTS)/6_final.v --out $(BUILD)/eco/patch.json \
	  > $(BUILD)/eco/patch.log 2>&1 || (tail -20 $(BUILD)/eco/patch.log; exit 1)
	@grep -v "same function" $(BUILD)/eco/patch.log
	BASE_DB=$(ECO1_RESULTS)/6_final.odb EDITS=$(BUILD)/eco/patch.tcl $(if $(INGRESS_EDITS),TIMING_EDITS=$(INGRESS_EDITS)) MACRO=$(MACRO) \
	  ECO_DB=$@ OUT=$(BUILD)/eco/eco $(FLOW_TCL) flow/eco_functional.tcl > $(BUILD)/eco/eco.log 2>&1 \
	  || (tail -30 $(BUILD)/eco/eco.log; exit 1)
	cp $(ECO1_RESULTS)/6_final.sdc $(RESULTS)/5_route.sdc
	@cat $(BUILD)/eco/eco.summary
endif
endif

eco: $(RESULTS)/5_route.odb

# Final database, GDS and the files that sign-off reads
ifneq ($(FROM_RELEASE),yes)
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(FLOW) do-finish

$(BUILD)/final/ntt_engine.gds: $(RESULTS)/6_final.odb
	$(FLOW) do-gds
	mkdir -p $(BUILD)/final
	cp $(RESULTS)/6_final.def $(BUILD)/final/ntt_engine.def
	cp $(RESULTS)/6_final.gds $(BUILD)/final/ntt_engine.gds
endif

$(BUILD)/final_slow.def: $(RESULTS)/6_final.odb flow/report.tcl
	@echo "== final reports: $(BUILD)"
	for corner in fast slow; do \
	  STAGE_DB=$(RESULTS)/6_final.odb OUT=$(BUILD)/final_$$corner REPORT_CORNER=$$corner CLOCK_TREE_BUILT=1 EXTRACT=1 CONSTRAINTS=$(SDC) \
	    $(FLOW_TCL) flow/report.tcl > $(BUILD)/final_$$corner.log 2>&1 || exit 1; \
	  cat $(BUILD)/final_$$corner.summary; \
	done

final: $(BUILD)/final_slow.def
gds: $(BUILD)/final/ntt_engine.gds

# Hand-off views: abstract, a timing model for each corner, netlist, parasitics,
# constraints of both modes and the GDS
VIEWS := $(BUILD)/views/$(MACRO).lef
$(VIEWS): $(RESULTS)/6_final.odb $(BUILD)/final/ntt_engine.gds flow/views.tcl flow/shift_view.tcl flow/scan_chains.py $(SDC) \
  $(if $(GRADE_SUFFIX),flow/rename_views.py)
	@echo "== views: $(BUILD)"
	mkdir -p $(BUILD)/views
	for corner in slow typical fast; do \
	  STAGE_DB=$(RESULTS)/6_final.odb OUT=$(BUILD)/views VIEW_CORNER=$$corner CONSTRAINTS=$(SDC) \
	    $(FLOW_TCL) flow/views.tcl > $(BUILD)/views/$$corner.log 2>&1 || (tail -20 $(BUILD)/views/$$corner.log; exit 1); \
	done
	$(PYTHON) flow/scan_chains.py $(BUILD)/views/ntt_engine.v $(BUILD)/views/ntt_engine_scan_chains.csv \
	  || (rm -f $@; exit 1)
	cp $(BUILD)/final/ntt_engine.gds $(BUILD)/views/ntt_engine.gds
# Rename the views of the faster grade, which integration instantiates as ntt_engine_1200
ifneq ($(MACRO),ntt_engine)
	$(PYTHON_EXE) flow/rename_views.py $(BUILD)/views ntt_engine $(MACRO)
endif
	ls $(BUILD)/views

views: $(VIEWS)

# Sign-off of the routed block
# Every level, from a clean checkout: both grades, then both ECOs, each signed
# off with the own scripts after it
signoff:
	bash signoff/run_all.sh $(SIGNOFF_ARGS)

# One level, for work
signoff-level: $(BUILD)/final/ntt_engine.gds $(VIEWS)
	REVISION=$(REVISION) bash signoff/run.sh $(GRADE) $(SIGNOFF_ARGS)

# The faster grade's frozen check compares its pins and outline with the
# routed ntt_engine, and its abstract is compared with ntt_engine's, and each
# revision starts from its grade's base, so that those are built first
signoff-1067:
	$(MAKE) --no-print-directory signoff-level GRADE=1067
signoff-1200:
	$(MAKE) --no-print-directory views GRADE=1067
	$(MAKE) --no-print-directory signoff-level GRADE=1200
signoff-eco1:
	$(MAKE) --no-print-directory views GRADE=1067
	$(MAKE) --no-print-directory signoff-level GRADE=1067 REVISION=eco1
signoff-1200-eco1:
	$(MAKE) --no-print-directory views GRADE=1067
	$(MAKE) --no-print-directory views GRADE=1200
	$(MAKE) --no-print-directory signoff-level GRADE=1200 REVISION=eco1
signoff-eco2:
	$(MAKE) --no-print-directory views GRADE=1067
	$(MAKE) --no-print-directory signoff-level GRADE=1067 REVISION=eco2
signoff-1200-eco2:
	$(MAKE) --no-print-directory views GRADE=1067
	$(MAKE) --no-print-directory views GRADE=1200
	$(MAKE) --no-print-directory signoff-level GRADE=1200 REVISION=eco2

# Floorplan, utilization and scan targets on the routed block
# The outline was sized on the base netlist, and an ECO may take spares into use.
check-floorplan-final: $(BUILD)/final/ntt_engine.gds
	openroad -exit -python flow/check_floorplan.py $(BUILD)/final/ntt_engine.def \
	  --netlist $(if $(filter eco1 eco2,$(REVISION)),$(BASE_BUILD)/synth/ntt_engine.synth.v,$(NETLIST)) \
	  $(if $(filter eco1 eco2,$(REVISION)),--used-spares "$$(sed -n 's/^spare_cells //p' \
	    $(if $(filter eco2,$(REVISION)),$(ECO1_BUILD)/eco/eco.summary) $(BUILD)/eco/eco.summary | paste -sd, -)")

# Picture of a revision: its spare groups, the spares and cells whose pins it
# moved, and the nets that it changed
.PHONY: eco-picture
eco-picture: $(BUILD)/final/ntt_engine.gds
	mkdir -p build/pictures
	PICTURE_DEF=$(BUILD)/final/ntt_engine.def PICTURE_PNG=build/pictures/$(LEVEL).png \
	  $(if $(PICTURE_AREA),PICTURE_AREA="$(PICTURE_AREA)" PICTURE_ZOOM_PNG=build/pictures/$(LEVEL)_zoom.png) \
	  ECO_SPARES="$$(sed -n 's/^spare_cells //p' $(BUILD)/eco/eco.summary)" \
	  ECO_CELLS="$$(sed -n 's/^moved_cells //p' $(BUILD)/eco/eco.summary)" \
	  ECO_NETS="$$(sed -n 's/^nets //p' $(BUILD)/eco/eco.summary)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/eco_picture.tcl
	ls -l build/pictures/$(LEVEL)*.png

# Spare mapping trials on the faster grade's eco1 routed database (TRIAL is a
# folder of eco/trials), timed by sign-off; they do not ship
.PHONY: eco-map-trial
eco-map-trial:
	bash flow/eco_map_trial.sh $(TRIAL) all

# Own sign-off scripts on the routed block
OWN_WORK ?= $(OWN)/work
.PHONY: power scan-check clock-slew check-views

power: $(VIEWS)
	$(PYTHON) signoff/scripts/power_ratios.py --design $(DESIGN_FILE) --views $(BUILD)/views --def $(BUILD)/final/ntt_engine.def \
	  --out $(OWN)/power --scratch $(OWN_WORK)/power

scan-check: $(VIEWS)
	$(PYTHON) signoff/scripts/scan_shift.py --netlist $(BUILD)/views/$(MACRO).v --out $(OWN)/scan \
	  --scratch $(OWN_WORK)/scan

clock-slew: $(BUILD)/final/ntt_engine.gds
	$(PYTHON) signoff/scripts/clock_slew.py --def $(BUILD)/final/ntt_engine.def --out $(OWN)/clock_slew \
	  --scratch $(OWN_WORK)/clock_slew

# Read the views back as an integrator does, against the layout and sign-off
SIGNOFF_REPORT ?= build/signoff/$(LEVEL)/report.json
check-views: $(VIEWS)
	$(PYTHON) flow/check_views.py --views $(BUILD)/views --def $(BUILD)/final/ntt_engine.def \
	  --report $(SIGNOFF_REPORT) --out $(OWN)/views

# Trace the global-route overflow where detailed routing starts to its gcell
# edges, from a scratch copy of the post-tree database
overflow-trace: $(RESULTS)/4_cts.odb
	TRACE_DB=$(CURDIR)/$(RESULTS)/4_cts.odb TRACE_FLOW_LOG=$(CURDIR)/$(BUILD)/logs/asap7/ntt_engine/base/5_1_grt.log \
	  $(FLOW) WORK_HOME=$(CURDIR)/build/trace/flow$(GRADE_SUFFIX) \
	  RUN_SCRIPT=$(CURDIR)/flow/overflow_trace.tcl RUN_LOG_NAME_STEM=overflow_trace run
	@grep -E "^(Overflow|Trace:)" build/trace/flow$(GRADE_SUFFIX)/logs/asap7/ntt_engine/base/overflow_trace.log

# Checks that CI runs on the placed design
check-flow: $(BUILD)/placed.def
	@$(PYTHON) flow/check_flow.py $(BUILD)/placed

check-floorplan: $(BUILD)/placed.def
	openroad -exit -python flow/check_floorplan.py $(BUILD)/placed.def --netlist $(NETLIST)

early: $(BUILD)/placed.def
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/placed.def

equivalence: $(BUILD)/placed.def
	$(EQUIVALENCE) $(BUILD)/equivalence $(BUILD)/placed.v $(BUILD)/synth/stages $(RTL)

ci-flow: check-flow check-floorplan

# Both grades build the same RTL with the same bench
check-designs:
	@$(PYTHON) flow/check_designs.py design.json design_1200.json

clean:
	rm -rf $(BUILD)

FORCE:

# Checks that run on every landing
.PHONY: ci
ci:
	bash tests/ci.sh
