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

# Outline
# OUTLINE=base keeps each grade's release outline. OUTLINE=square builds
# ntt_engine_square, the 937.5 ps grade in the square outline of
# flow/config_square.mk, in build/flow_square.
OUTLINE ?= base
ifeq ($(OUTLINE),base)
OUTLINE_SUFFIX :=
FLOW_CONFIG := flow/config$(if $(GRADE_SUFFIX),$(GRADE_SUFFIX),_1067).mk
else ifeq ($(OUTLINE),square)
ifneq ($(GRADE),1067)
$(error OUTLINE=square builds the 937.5 ps grade alone, not GRADE=$(GRADE))
endif
OUTLINE_SUFFIX := _square
FLOW_CONFIG := flow/config_square.mk
else
$(error OUTLINE must be base or square, not $(OUTLINE))
endif

# Memory macro
# MEMORY=256x64 builds the levels above from one 256x64 SRAM macro a memory.
# MEMORY=256x32 builds ntt_engine_256x32, the 937.5 ps grade in its own
# outline with each memory made of two 256x32 macros, from its own design file
# and flow/config_256x32.mk, in build/flow_256x32.
MEMORY ?= 256x64
ifeq ($(MEMORY),256x64)
MEMORY_SUFFIX :=
else ifeq ($(MEMORY),256x32)
ifneq ($(GRADE)$(OUTLINE),1067base)
$(error MEMORY=256x32 builds the 937.5 ps grade in its own outline alone, not GRADE=$(GRADE) OUTLINE=$(OUTLINE))
endif
MEMORY_SUFFIX := _256x32
FLOW_CONFIG := flow/config_256x32.mk
else
$(error MEMORY must be 256x64 or 256x32, not $(MEMORY))
endif
LEVEL_SUFFIX := $(GRADE_SUFFIX)$(OUTLINE_SUFFIX)$(MEMORY_SUFFIX)
MACRO := ntt_engine$(LEVEL_SUFFIX)
PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)
STAMP := $(PYTHON) flow/stamp.py

# Revision
# REVISION=base builds the grade from rtl/. A metal revision NAME (a folder of
# eco/ with its patches) is made on the grade's routed base, in
# build/NAME/flow (build/NAME/flow_1200), from the patched copy that
# eco/apply.py keeps in build/NAME/src. Its level is ntt_engine_NAME
# (ntt_engine_1200_NAME), and its views keep the macro's name.
REVISION ?= base
BASE_BUILD := build/flow$(LEVEL_SUFFIX)
BASE_RESULTS := $(BASE_BUILD)/results/asap7/ntt_engine/base
ifeq ($(REVISION),base)
LEVEL := $(MACRO)
DESIGN_FILE := design$(GRADE_SUFFIX)$(MEMORY_SUFFIX).json
BUILD := $(BASE_BUILD)$(if $(RUN),/$(RUN))
OWN := build/own$(LEVEL_SUFFIX)$(if $(RUN),/$(RUN))
else ifneq ($(wildcard eco/$(REVISION)/*.patch),)
ifeq ($(shell mkdir -p build/$(REVISION) && $(PYTHON) eco/apply.py $(REVISION) build/$(REVISION) > build/$(REVISION)/apply.log 2>&1 && echo ok),)
$(error eco/apply.py could not make the $(REVISION) sources, see build/$(REVISION)/apply.log)
endif
LEVEL := $(MACRO)_$(REVISION)
DESIGN_FILE := build/$(REVISION)/design$(GRADE_SUFFIX).json
BUILD := build/$(REVISION)/flow$(LEVEL_SUFFIX)
OWN := build/$(REVISION)/own$(LEVEL_SUFFIX)
# The patched sources take the base's draw of synthesis alone
SYNTH_TRIES := 1
SYNTH_SEED = $(call synth_seed,$(BASE_BUILD))
else
$(error REVISION must be base or a metal revision with patches in eco/REVISION, not $(REVISION))
endif
RESULTS := $(BUILD)/results/asap7/ntt_engine/base

# Level settings
# Each level has a settings file of its own (FLOW_CONFIG), which includes the
# common flow/config.mk. The project's stages take these settings as make reads
# that file, with its includes and conditions (flow/settings.mk), never from a
# file's text; a setting given on make's command line stands.
# Every script finds the SRAM macros from the level's memory settings: the
# macro's master, the instance names of the macros that hold one memory (low
# bits first) and the macro's simulation model. The tree builder takes its
# limit and mode, and the ECO stage its margins.
level_setting = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f flow/settings.mk CONFIG=$(FLOW_CONFIG) SETTING=$(1))
LEVEL_SETTINGS := SRAM_MASTER SRAM_INSTANCES SRAM_MODEL CLOCK_SKEW_LIMIT CLOCK_TREE_TIMING_DRIVEN \
  ECO_HOLD_MARGIN ECO_SRAM_HOLD_MARGIN VT_SETUP_MARGIN ECO_SETUP_MARGIN
# Settings that may be left empty (the step is then off): the ECO stage's
# area and power recovery and its hold margin
LEVEL_OPTIONAL_SETTINGS := ECO_RECOVER_MARGIN ECO_RECOVER_HOLD_MARGIN ECO_RECOVER_SIZE_MARGIN
define take_level_setting
ifneq ($$(origin $(1)),command line)
$(1) := $$(call level_setting,$(1))
endif
ifeq ($$($(1))$(2),)
$$(error $$(FLOW_CONFIG) sets no $(1))
endif
endef
$(foreach setting,$(LEVEL_SETTINGS),$(eval $(call take_level_setting,$(setting))))
$(foreach setting,$(LEVEL_OPTIONAL_SETTINGS),$(eval $(call take_level_setting,$(setting),optional)))
export SRAM_MASTER SRAM_INSTANCES SRAM_MODEL

include tools/tools.mk

# Thresholds that synthesis maps to
# Synthesis maps to all three, and the ECO stage raises every cell whose paths
# keep the margin, so that SLVT stays where routed timing needs it. Synthesis
# to RVT and LVT alone gave 1.6 to 2.8% more cell area and more global-route
# overflow (run recovery-1).
SYNTH_VTS ?= RVT LVT SLVT

# Draws of synthesis
# Synthesis meets the gates in an order that any change of the logic draws
# anew, and its netlist moves with the draw: six draws of release 1.3's RTL
# gave 34,237 to 34,789 cells for ntt_engine and six of revision B's 34,240
# to 34,943, so that the fold's 706 cells were the draw and not the egress,
# which kept 556 cells at the median (record clock-tree-2). Synthesis builds
# SYNTH_TRIES draws from SYNTH_SEED and keeps the best by its own estimate of
# the layout.
SYNTH_SEED ?= 0
SYNTH_TRIES ?= 8

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
SDC := constraints/ntt_engine.sdc
# The SRAM check guard: the ECO stage on the routed block, the final reports,
# the views and sign-off read it after the functional constraints, and the
# stages up to routing read those alone (specification, SRAM check guard)
SRAM_SDC := constraints/sram_checks.sdc
ROUTED_SDC := $(SDC) $(SRAM_SDC)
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
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) $(FLOW_VARIABLES)
FLOW_TCL := $(OPENROAD_EXE) -exit -no_init -threads $(THREADS)

FLOOR_INPUTS := $(NETLIST) $(SDC) flow/config.mk $(FLOW_CONFIG) flow/settings.mk flow/setrc.tcl flow/macros.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE_INPUTS := flow/regions.tcl flow/pins.tcl flow/scan_stitch.tcl flow/ports.tcl flow/spares.tcl flow/post_global_place.tcl
CTS_INPUTS := flow/clock_tree.tcl flow/clock_nets.tcl flow/post_cts.tcl flow/hold_ports.tcl flow/ingress_margin.tcl
ROUTE_INPUTS := flow/final_route.tcl
ECO_INPUTS := flow/eco.tcl flow/vt_recover.tcl flow/area_recover.tcl flow/hold_ports.tcl flow/ingress_margin.tcl flow/sram_hold_margin.tcl flow/setrc.tcl $(ROUTED_SDC)

.PHONY: all synth floorplan place cts route eco final gds views signoff signoff-level signoff-1067 signoff-1200 signoff-square signoff-256x32 ci-flow check-flow check-floorplan check-floorplan-final check-designs equivalence early overflow-trace clean FORCE
all: place

# Synthesis
$(BUILD)/synth.stamp: FORCE $(if $(GRADE_SUFFIX)$(MEMORY_SUFFIX),check-designs)
	@$(STAMP) $@ $(RTL) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk -- $(RTL) GRADE=$(GRADE) SYNTH_VTS="$(SYNTH_VTS)" SYNTH_SEED=$(SYNTH_SEED) SYNTH_TRIES=$(SYNTH_TRIES) SRAM_MASTER=$(SRAM_MASTER)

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
# The ECO stage's margins (ECO_HOLD_MARGIN, ECO_SRAM_HOLD_MARGIN,
# VT_SETUP_MARGIN, ECO_SETUP_MARGIN) and its recovery (ECO_RECOVER_MARGIN,
# ECO_RECOVER_HOLD_MARGIN, ECO_RECOVER_SIZE_MARGIN) are level settings, above
FILL_CELLS := $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
$(BUILD)/eco.stamp: $(BUILD)/route.stamp FORCE
	@$(STAMP) $@ $(BUILD)/route.stamp $(ECO_INPUTS) -- ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SRAM_HOLD_MARGIN=$(ECO_SRAM_HOLD_MARGIN) VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  $(if $(ECO_RECOVER_MARGIN),ECO_RECOVER_MARGIN=$(ECO_RECOVER_MARGIN) ECO_RECOVER_HOLD_MARGIN=$(ECO_RECOVER_HOLD_MARGIN) ECO_RECOVER_SIZE_MARGIN=$(ECO_RECOVER_SIZE_MARGIN))

$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb $(BUILD)/eco.stamp
	@echo "== ECO: $(BUILD)"
	ROUTED_DB=$(RESULTS)/5_3_fillcell.odb ECO_DB=$@ OUT=$(BUILD)/eco CONSTRAINTS='$(ROUTED_SDC)' \
	  HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) ECO_SRAM_HOLD_MARGIN=$(ECO_SRAM_HOLD_MARGIN) VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_RECOVER_MARGIN='$(ECO_RECOVER_MARGIN)' ECO_RECOVER_HOLD_MARGIN='$(ECO_RECOVER_HOLD_MARGIN)' ECO_RECOVER_SIZE_MARGIN='$(ECO_RECOVER_SIZE_MARGIN)' \
	  DONT_USE_CELLS="$(DONT_USE)" FILL_CELLS="$(FILL_CELLS)" \
	  $(FLOW_TCL) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || (tail -30 $(BUILD)/eco.log; exit 1)
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc
	@cat $(BUILD)/eco.summary

else
# Metal revision on the routed base
# The base must equal the digest committed at its release, since the
# revision's masks are made for those base layers. The functional patch is
# found by comparing the synthesized netlists of the base and the patched RTL,
# and is applied to the base's routed database, with only the changed nets
# routed again; eco/REVISION/timing.tcl, where it exists, names timing edits.
TIMING_EDITS := $(wildcard eco/$(REVISION)/timing.tcl)
ECO_STAGE_INPUTS := flow/eco_patch.py flow/eco_functional.tcl flow/eco_edit.tcl flow/eco_timing.tcl flow/eco_route.tcl \
  flow/base_digest.py flow/def_wires.py eco/base/$(MACRO).digest $(TIMING_EDITS)

.PHONY: eco-base
eco-base:
	$(MAKE) --no-print-directory REVISION=base GRADE=$(GRADE) THREADS=$(THREADS) gds

$(BUILD)/eco.stamp: eco-base $(NETLIST) FORCE
	@$(STAMP) $@ $(NETLIST) $(BASE_BUILD)/synth/ntt_engine.synth.v $(BASE_RESULTS)/6_final.odb $(ECO_STAGE_INPUTS)

$(RESULTS)/5_route.odb: $(BUILD)/eco.stamp
	@echo "== metal revision $(REVISION) on the routed base: $(BUILD)"
	$(PYTHON) flow/base_digest.py --check eco/base/$(MACRO).digest $(BASE_BUILD)/final/ntt_engine.def
	mkdir -p $(BUILD)/eco $(BUILD)/start $(RESULTS)
	cp $(BASE_BUILD)/final/ntt_engine.def $(BUILD)/start/ntt_engine.def
	$(PYTHON) flow/eco_patch.py --scope u_egress --base $(BASE_BUILD)/synth/ntt_engine.synth.v \
	  --patched $(NETLIST) --layout $(BASE_RESULTS)/6_final.v --out $(BUILD)/eco/patch.json \
	  > $(BUILD)/eco/patch.log 2>&1 || (tail -20 $(BUILD)/eco/patch.log; exit 1)
	@grep -v "same function" $(BUILD)/eco/patch.log
	BASE_DB=$(BASE_RESULTS)/6_final.odb EDITS=$(BUILD)/eco/patch.tcl $(if $(TIMING_EDITS),TIMING_EDITS=$(TIMING_EDITS)) MACRO=$(MACRO) \
	  ECO_DB=$@ OUT=$(BUILD)/eco/eco $(FLOW_TCL) flow/eco_functional.tcl > $(BUILD)/eco/eco.log 2>&1 \
	  || (tail -30 $(BUILD)/eco/eco.log; exit 1)
	cp $(BASE_RESULTS)/6_final.sdc $(RESULTS)/5_route.sdc
	@cat $(BUILD)/eco/eco.summary
endif

eco: $(RESULTS)/5_route.odb

# Final database, GDS and the files that sign-off reads
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(FLOW) do-finish

$(BUILD)/final/ntt_engine.gds: $(RESULTS)/6_final.odb
	$(FLOW) do-gds
	mkdir -p $(BUILD)/final
	cp $(RESULTS)/6_final.def $(BUILD)/final/ntt_engine.def
	cp $(RESULTS)/6_final.gds $(BUILD)/final/ntt_engine.gds

$(BUILD)/final_slow.def: $(RESULTS)/6_final.odb flow/report.tcl $(ROUTED_SDC)
	@echo "== final reports: $(BUILD)"
	for corner in fast slow; do \
	  STAGE_DB=$(RESULTS)/6_final.odb OUT=$(BUILD)/final_$$corner REPORT_CORNER=$$corner CLOCK_TREE_BUILT=1 EXTRACT=1 CONSTRAINTS='$(ROUTED_SDC)' \
	    $(FLOW_TCL) flow/report.tcl > $(BUILD)/final_$$corner.log 2>&1 || exit 1; \
	  cat $(BUILD)/final_$$corner.summary; \
	done

final: $(BUILD)/final_slow.def
gds: $(BUILD)/final/ntt_engine.gds

# Hand-off views: abstract, a timing model for each corner, netlist, parasitics,
# constraints of both modes and the GDS
VIEWS := $(BUILD)/views/$(MACRO).lef
$(VIEWS): $(RESULTS)/6_final.odb $(BUILD)/final/ntt_engine.gds flow/views.tcl flow/shift_view.tcl flow/scan_chains.py $(ROUTED_SDC) \
  $(if $(LEVEL_SUFFIX),flow/rename_views.py)
	@echo "== views: $(BUILD)"
	mkdir -p $(BUILD)/views
	for corner in slow typical fast; do \
	  STAGE_DB=$(RESULTS)/6_final.odb OUT=$(BUILD)/views VIEW_CORNER=$$corner CONSTRAINTS='$(ROUTED_SDC)' \
	    $(FLOW_TCL) flow/views.tcl > $(BUILD)/views/$$corner.log 2>&1 || (tail -20 $(BUILD)/views/$$corner.log; exit 1); \
	done
	$(PYTHON) flow/scan_chains.py $(BUILD)/views/ntt_engine.v $(BUILD)/views/ntt_engine_scan_chains.csv \
	  || (rm -f $@; exit 1)
	cp $(BUILD)/final/ntt_engine.gds $(BUILD)/views/ntt_engine.gds
# Rename the views of the faster grade and the square level, which integration
# instantiates as ntt_engine_1200 and ntt_engine_square
ifneq ($(MACRO),ntt_engine)
	$(PYTHON_EXE) flow/rename_views.py $(BUILD)/views ntt_engine $(MACRO)
endif
	ls $(BUILD)/views

views: $(VIEWS)

# Sign-off of the routed block
# Both grades from a clean checkout, each signed off with the own scripts after it
signoff:
	bash signoff/run_all.sh $(SIGNOFF_ARGS)

# One level, for work
signoff-level: $(BUILD)/final/ntt_engine.gds $(VIEWS)
	REVISION=$(REVISION) bash signoff/run.sh $(if $(OUTLINE_SUFFIX),square,$(if $(MEMORY_SUFFIX),256x32,$(GRADE))) $(SIGNOFF_ARGS)

# The faster grade's frozen check compares its pins and outline with the
# routed ntt_engine, and its abstract is compared with ntt_engine's, so that
# ntt_engine is built first
signoff-1067:
	$(MAKE) --no-print-directory signoff-level GRADE=1067
signoff-1200:
	$(MAKE) --no-print-directory views GRADE=1067
	$(MAKE) --no-print-directory signoff-level GRADE=1200

# The square level's abstract is compared with ntt_engine's too
signoff-square:
	$(MAKE) --no-print-directory views GRADE=1067
	$(MAKE) --no-print-directory signoff-level GRADE=1067 OUTLINE=square

# The 256x32 level's abstract is compared with ntt_engine's too
signoff-256x32:
	$(MAKE) --no-print-directory views GRADE=1067
	$(MAKE) --no-print-directory signoff-level GRADE=1067 MEMORY=256x32

# The level's SRAM settings, for scripts run outside make
.PHONY: sram-settings
sram-settings:
	@echo "export SRAM_MASTER='$(SRAM_MASTER)' SRAM_INSTANCES='$(SRAM_INSTANCES)' SRAM_MODEL='$(SRAM_MODEL)'"

# Floorplan, utilization and scan targets on the routed block
# The outline was sized on the base netlist, and an ECO may take spares into use.
check-floorplan-final: $(BUILD)/final/ntt_engine.gds
	openroad -exit -python flow/check_floorplan.py $(BUILD)/final/ntt_engine.def --config $(FLOW_CONFIG) --outline $(OUTLINE) --memory $(MEMORY) \
	  --limits signoff/$(MACRO).limits.toml \
	  --netlist $(if $(filter base,$(REVISION)),$(NETLIST),$(BASE_BUILD)/synth/ntt_engine.synth.v) \
	  $(if $(filter base,$(REVISION)),,--used-spares "$$(sed -n 's/^spare_cells //p' $(BUILD)/eco/eco.summary)")

# Slack through every standard cell of the routed block on extracted wires
# (flow/slack_trace.tcl: setup at the slow corner, hold at the fast corner in
# the functional and the shift mode), and the cells, by kind and slack, that
# timing repair put in or upsized beyond synthesis (flow/slack_trace.py),
# priced with the own power script's per-instance table of the full-load
# window where POWER_INSTANCES names it (record recovery-2)
.PHONY: slack-trace
slack-trace: $(RESULTS)/6_final.odb
	mkdir -p $(OWN)/slack_trace
	for run in slow:func fast:func fast:shift; do \
	  corner=$${run%%:*}; mode=$${run##*:}; \
	  STAGE_DB=$(RESULTS)/6_final.odb OUT=$(OWN)/slack_trace/$$corner-$$mode.tsv REPORT_CORNER=$$corner SLACK_MODE=$$mode \
	    CONSTRAINTS='$(ROUTED_SDC)' $(FLOW_TCL) flow/slack_trace.tcl > $(OWN)/slack_trace/$$corner-$$mode.log 2>&1 \
	    || (tail -20 $(OWN)/slack_trace/$$corner-$$mode.log; exit 1); \
	done
	$(PYTHON) flow/slack_trace.py $(BUILD)/final/ntt_engine.def --slack $(OWN)/slack_trace/slow-func.tsv \
	  --hold-slack $(OWN)/slack_trace/fast-func.tsv --shift-hold-slack $(OWN)/slack_trace/fast-shift.tsv --netlist $(NETLIST) \
	  $(if $(POWER_INSTANCES),--power $(POWER_INSTANCES)) --label $(LEVEL) --json $(OWN)/slack_trace/slack_trace.json

# Picture of a level: its spare groups, and for a metal revision the spares
# and cells whose pins it moved and the nets that it changed
.PHONY: eco-picture
eco-picture: $(BUILD)/final/ntt_engine.gds
	mkdir -p build/pictures
	PICTURE_DEF=$(BUILD)/final/ntt_engine.def PICTURE_PNG=build/pictures/$(LEVEL).png \
	  $(if $(PICTURE_AREA),PICTURE_AREA="$(PICTURE_AREA)" PICTURE_ZOOM_PNG=build/pictures/$(LEVEL)_zoom.png) \
	  $(if $(filter base,$(REVISION)),PICTURE_CELLS=1 ECO_SPARES= ECO_CELLS= ECO_NETS=, \
	  ECO_SPARES="$$(sed -n 's/^spare_cells //p' $(BUILD)/eco/eco.summary)" \
	  ECO_CELLS="$$(sed -n 's/^moved_cells //p' $(BUILD)/eco/eco.summary)" \
	  ECO_NETS="$$(sed -n 's/^nets //p' $(BUILD)/eco/eco.summary)") \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/eco_picture.tcl
	ls -l build/pictures/$(LEVEL)*.png

# The draw of synthesis that stood in a build folder (SEED_FROM)
.PHONY: print-synth-seed
print-synth-seed:
	@echo $(call synth_seed,$(SEED_FROM))

# Spare mapping trials on the faster grade's routed base (TRIAL is a folder of
# eco/trials), timed by sign-off; they do not ship. START_BUILD, START_SIGNOFF
# and TRIAL_OUT take a development run and its sign-off in place of the grade's
.PHONY: eco-map-trial
eco-map-trial:
	bash flow/eco_map_trial.sh $(TRIAL) all

# Own sign-off scripts on the routed block
OWN_WORK ?= $(OWN)/work
.PHONY: power scan-check clock-slew check-views

power: $(VIEWS)
	$(PYTHON) signoff/scripts/power_ratios.py --macro $(MACRO) --design $(DESIGN_FILE) --views $(BUILD)/views --def $(BUILD)/final/ntt_engine.def \
	  --out $(OWN)/power --scratch $(OWN_WORK)/power

scan-check: $(VIEWS)
	$(PYTHON) signoff/scripts/scan_shift.py --macro $(MACRO) --netlist $(BUILD)/views/$(MACRO).v --out $(OWN)/scan \
	  --scratch $(OWN_WORK)/scan

clock-slew: $(BUILD)/final/ntt_engine.gds
	$(PYTHON) signoff/scripts/clock_slew.py --def $(BUILD)/final/ntt_engine.def --out $(OWN)/clock_slew \
	  --scratch $(OWN_WORK)/clock_slew

# Static drop of each rail, with the SRAMs at their Liberty power: on the
# placed block with a default activity (IR_STAGE=placed), or on the routed
# block with its parasitics and the full-load run of the power script
IR_STAGE ?= final
.PHONY: ir-drop
ir-drop: $(if $(filter placed,$(IR_STAGE)),$(BUILD)/placed.def,$(VIEWS))
	mkdir -p $(OWN)/ir_$(IR_STAGE)
	SRAM_MASTER=$(SRAM_MASTER) IR_OUT=$(OWN)/ir_$(IR_STAGE)/ir IR_SETRC=flow/setrc.tcl IR_SDC=$(SDC) IR_SCOPE=ntt_engine_power_tb/bench/dut \
	  $(if $(filter placed,$(IR_STAGE)),IR_DEF=$(BUILD)/placed.def IR_TREE_BUILT=0 IR_SPEF= IR_ACTIVITY=, \
	  IR_DEF=$(BUILD)/final/ntt_engine.def IR_TREE_BUILT=1 IR_SPEF=$(BUILD)/views/$(MACRO).spef IR_ACTIVITY=$(OWN)/power/workload.saif) \
	  openroad -exit -no_init -threads $(THREADS) signoff/scripts/ir_drop.tcl > $(OWN)/ir_$(IR_STAGE)/ir.log 2>&1 \
	  || (grep -E "^(ir:|IR )" $(OWN)/ir_$(IR_STAGE)/ir.log; tail -5 $(OWN)/ir_$(IR_STAGE)/ir.log; exit 1)
	@grep -E "^(ir:|IR )" $(OWN)/ir_$(IR_STAGE)/ir.log

# Hold, capacitance and resistance at every SRAM input: the flow's extraction
# against sign-off's, on the routed block
.PHONY: sram-inputs
sram-inputs: $(RESULTS)/6_final.odb
	mkdir -p $(OWN)/sram_inputs
	for parasitics in flow build/signoff/$(LEVEL)/parasitics/FF.spef; do \
	  name=$$( [ $$parasitics = flow ] && echo flow || echo signoff_spef ); \
	  STAGE_DB=$(RESULTS)/6_final.odb OUT=$(OWN)/sram_inputs/$$name PARASITICS=$$parasitics CONSTRAINTS='$(ROUTED_SDC)' \
	    $(FLOW_TCL) flow/sram_inputs.tcl > $(OWN)/sram_inputs/$$name.log 2>&1 || exit 1; \
	done
	$(PYTHON) flow/sram_inputs.py --flow $(OWN)/sram_inputs/flow --flow-with-signoff $(OWN)/sram_inputs/signoff_spef \
	  --signoff build/signoff/$(LEVEL) --table $(OWN)/sram_inputs/pins.tsv

# Read the views back as an integrator does, against the layout and sign-off
SIGNOFF_REPORT ?= build/signoff/$(LEVEL)/report.json
check-views: $(VIEWS)
	$(PYTHON) flow/check_views.py --macro $(MACRO) --views $(BUILD)/views --def $(BUILD)/final/ntt_engine.def \
	  --report $(SIGNOFF_REPORT) --out $(OWN)/views

# Trace the global-route overflow where detailed routing starts to its gcell
# edges, from a scratch copy of the post-tree database
overflow-trace: $(RESULTS)/4_cts.odb
	TRACE_DB=$(CURDIR)/$(RESULTS)/4_cts.odb TRACE_FLOW_LOG=$(CURDIR)/$(BUILD)/logs/asap7/ntt_engine/base/5_1_grt.log \
	  $(FLOW) WORK_HOME=$(CURDIR)/build/trace/flow$(LEVEL_SUFFIX) \
	  RUN_SCRIPT=$(CURDIR)/flow/overflow_trace.tcl RUN_LOG_NAME_STEM=overflow_trace run
	@grep -E "^(Overflow|Trace:)" build/trace/flow$(LEVEL_SUFFIX)/logs/asap7/ntt_engine/base/overflow_trace.log

# Clock tree probe: the flow's tree plan and tree builder on a copy of the
# level's placed database, with the clock group's power at the full-load
# activity of the own power script (PROBE names the scratch folder, and
# CLOCK_TREE_OPTIONS gives the builder's options as for a build). The probe
# reads the level's placed database as its last build left it and builds
# nothing there: a prerequisite on it would let the probe's options reach the
# build's stamps and rebuild the level with them.
PROBE ?= probe
.PHONY: cts-probe
cts-probe:
	@test -f $(RESULTS)/3_place.odb || (echo "cts-probe: $(RESULTS)/3_place.odb is missing; build the level first"; exit 1)
	@test -f $(OWN)/power/workload.saif || (echo "cts-probe: $(OWN)/power/workload.saif is missing; run the own power script first"; exit 1)
	mkdir -p build/trace/probe$(LEVEL_SUFFIX)
	$(FLOW) WORK_HOME=$(CURDIR)/build/trace/probe$(LEVEL_SUFFIX)/$(PROBE) \
	  PROBE_DB=$(CURDIR)/$(RESULTS)/3_place.odb PROBE_SAIF=$(CURDIR)/$(OWN)/power/workload.saif \
	  PROBE_SCOPE=ntt_engine_power_tb/bench/dut \
	  RUN_SCRIPT=$(CURDIR)/flow/cts_probe.tcl RUN_LOG_NAME_STEM=cts_probe run > build/trace/probe$(LEVEL_SUFFIX)/$(PROBE).log 2>&1 \
	  || (tail -20 build/trace/probe$(LEVEL_SUFFIX)/$(PROBE).log; exit 1)
	@grep -h "^Probe:" build/trace/probe$(LEVEL_SUFFIX)/$(PROBE).log

# Checks that CI runs on the placed design
check-flow: $(BUILD)/placed.def
	@$(PYTHON) flow/check_flow.py $(BUILD)/placed

check-floorplan: $(BUILD)/placed.def
	openroad -exit -python flow/check_floorplan.py $(BUILD)/placed.def --config $(FLOW_CONFIG) --outline $(OUTLINE) --memory $(MEMORY) \
	  --limits signoff/$(MACRO).limits.toml --netlist $(NETLIST)

early: $(BUILD)/placed.def
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/placed.def

equivalence: $(BUILD)/placed.def
	$(EQUIVALENCE) $(BUILD)/equivalence $(BUILD)/placed.v $(BUILD)/synth/stages $(RTL)

ci-flow: check-flow check-floorplan

# Every level builds the same RTL with the same bench, but for the SRAM
# wrapper's body that ntt_engine_256x32 alone compiles
check-designs:
	@$(PYTHON) flow/check_designs.py design.json design_1200.json
	@$(PYTHON) flow/check_designs.py design.json design_256x32.json --body rtl/ntt_sram.sv=rtl/ntt_sram_256x32.sv

clean:
	rm -rf $(BUILD)

FORCE:

# Checks that run on every landing
.PHONY: ci
ci:
	bash tests/ci.sh

# Figures of the signed-off level against the targets of revision B
.PHONY: figures
figures:
	$(PYTHON) flow/revision_figures.py --signoff build/signoff/$(LEVEL) --flow $(BUILD) --own $(OWN) \
	  --drt-first build/drt_first/flow$(LEVEL_SUFFIX)/reports/asap7/ntt_engine/base/drt_first.txt \
	  --work $(OWN_WORK)/figures --json $(OWN)/figures.json

# Count the detailed router's violations after its first iteration, and those
# in the central band, from a scratch copy of the global route
.PHONY: drt-first
drt-first: $(RESULTS)/5_1_grt.odb
	DRT_DB=$(CURDIR)/$(RESULTS)/5_1_grt.odb \
	  $(FLOW) WORK_HOME=$(CURDIR)/build/drt_first/flow$(LEVEL_SUFFIX) \
	  RUN_SCRIPT=$(CURDIR)/flow/drt_first.tcl RUN_LOG_NAME_STEM=drt_first run
	@grep -E "^First iteration:" build/drt_first/flow$(LEVEL_SUFFIX)/logs/asap7/ntt_engine/base/drt_first.log
