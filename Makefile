THREADS ?= 8

# Empty builds the RTL's own window depth, which sign-off also reads. Set it only for trials.
WINDOW_DEPTH ?=

RTL_FILES := $(sort $(wildcard rtl/*.v rtl/*.sv))

SDC_FILE = constraints/func.sdc
MODES = func shift capture mbist
BENCH_CHECKS = lock,design,bench,coverage,mutants

SHELL = /bin/bash

# SPEED GRADE
# Empty builds the 900 MHz part in build/. GRADE=1000 builds the 1.0 GHz grade from the
# same sources in a folder of its own, with its own sign-off configuration.
GRADE ?=

# PART
# Empty builds the 8 KB part. PART=16k builds the 16 KB part, mccall_ifu_16k, from the
# same RTL in a folder of its own, with its own design description, macros and sign-off
# configuration, at 900 MHz.
PART ?=
ifeq ($(PART),)
DESIGN_TOP = mccall_ifu
TAG_MACRO = fakeram_32x46
DESIGN_FILE = design.json
MBIST_SOURCE = dft/mbist.json
MBIST_INCLUDE = tb/ifu_mbist_codes.svh
MBIST_FLAGS =
else ifeq ($(PART),16k)
ifneq ($(GRADE),)
$(error the 16 KB part has no speed grade: set PART or GRADE, not both)
endif
DESIGN_TOP = mccall_ifu_16k
TAG_MACRO = fakeram_64x22
DESIGN_FILE = design_16k.json
# The MBIST description of the part is checked against the interface document's
# TAP section as the section on the part amends it.
MBIST_SOURCE = dft/mbist_16k.json
MBIST_INCLUDE = tb/ifu_mbist_codes_16k.svh
MBIST_FLAGS = -source $(MBIST_SOURCE) -include $(MBIST_INCLUDE) -design $(DESIGN_FILE) -part 'The 16 KB part'
else
$(error PART is empty for the 8 KB part or 16k for the 16 KB part, not '$(PART)')
endif

ifneq ($(PART),)
BUILD_DIR = build/part_$(PART)
CORE_PERIOD_PS = 1111
SIGNOFF_NAME = $(DESIGN_TOP)
# The 16 KB part takes the flow corrections of the 1.0 GHz grade: the constraints are
# read again on extracted wires and hold repair keeps 55 ps of setup (5% of the period).
FLOW_SDC_ON_EXTRACTED = 1
FLOW_HOLD_SETUP_MARGIN = 55
FLOW_GATE_LEAF_BYPASS =
FLOW_LEAF_BALANCE =
FLOW_SMALL_BRANCH_ROOT =
else ifeq ($(GRADE),)
BUILD_DIR = build
CORE_PERIOD_PS = 1111
SIGNOFF_NAME = $(DESIGN_TOP)
FLOW_SDC_ON_EXTRACTED =
FLOW_HOLD_SETUP_MARGIN =
FLOW_GATE_LEAF_BYPASS =
# Gated branches and plain leaves of the main clock tree are balanced to 15 ps
# of all registers' mean at the tree stage, for the port skew goal of 25 ps.
FLOW_LEAF_BALANCE = 15
# The root buffer of a gated branch that drives flops alone is a BUFx4.
FLOW_SMALL_BRANCH_ROOT = BUFx4_ASAP7_75t_R
else ifeq ($(GRADE),1000)
BUILD_DIR = build/grade_1000
CORE_PERIOD_PS = 1000
SIGNOFF_NAME = $(DESIGN_TOP)_1000
# Flow settings of the grade: the constraints are read again on extracted wires,
# hold repair keeps 50 ps of setup, and a clock gate alone on its leaf takes the
# leaf's input (specification, "1.0 GHz speed grade").
FLOW_SDC_ON_EXTRACTED = 1
FLOW_HOLD_SETUP_MARGIN = 50
FLOW_GATE_LEAF_BYPASS = 1
FLOW_LEAF_BALANCE =
FLOW_SMALL_BRANCH_ROOT =
else
$(error GRADE is empty for the 900 MHz part or 1000 for the 1.0 GHz grade, not '$(GRADE)')
endif
export CORE_PERIOD_PS FLOW_SDC_ON_EXTRACTED FLOW_HOLD_SETUP_MARGIN FLOW_GATE_LEAF_BYPASS FLOW_LEAF_BALANCE FLOW_SMALL_BRANCH_ROOT
GRADE_SETTINGS = $(CORE_PERIOD_PS) $(FLOW_SDC_ON_EXTRACTED) $(FLOW_HOLD_SETUP_MARGIN) $(FLOW_GATE_LEAF_BYPASS)$(if $(FLOW_LEAF_BALANCE), $(FLOW_LEAF_BALANCE))$(if $(FLOW_SMALL_BRANCH_ROOT), $(FLOW_SMALL_BRANCH_ROOT))

FLOW_DIR = $(BUILD_DIR)/flow
LOG_DIR = $(FLOW_DIR)/logs
REPORT_DIR = $(FLOW_DIR)/reports
EQUIVALENCE_DIR = $(BUILD_DIR)/equivalence

# PLATFORM
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
THRESHOLDS = LVT RVT SLVT

# cell_libs CORNER
cell_libs = $(foreach vt,$(THRESHOLDS), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
CELL_LIBS = $(strip $(call cell_libs,SS))
CELL_LIBS_FAST = $(strip $(call cell_libs,FF))

MACROS = fakeram_256x128 $(TAG_MACRO) fakeregfile_64x64 fakeram7_256x32
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS = $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach tag,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# Scan swapping needs a scan twin for every flip-flop (DFFHQN to SDFH), so flops without one
# are barred, as are the scan flops and clock gates themselves. The weak xp and x1p sizes
# stay barred as on the stock platform.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

export PLATFORM_DIR CELL_LIBS CELL_LIBS_FAST MACRO_LIBS MACRO_LEFS TECH_LEF CELL_LEFS DONT_USE_CELLS THREADS DESIGN_TOP PART

include tools/flow.mk
include tools/checks.mk

.PHONY: check-floorplan-final ci synth floorplan pdn scan_swap place scan_stitch cts route eco final ci-flow $(addprefix gate-,$(MODES)) check-floorplan equivalence equivalence-synth \
	early bench signoff clean FORCE
.DELETE_ON_ERROR:

# Shared layout scripts count as inputs of every layout stage.
STAGE_SCRIPTS = flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl \
	flow/cts.tcl flow/route.tcl flow/eco.tcl flow/final.tcl
SHARED_SCRIPTS = $(filter-out $(STAGE_SCRIPTS),$(wildcard flow/*.tcl))

# STAGE STAMPS
# A stamp is rewritten only when the digest of its inputs and settings changes, so a stage
# is redone on new content and never on a new date alone.
# stamp FILES,SETTINGS
define stamp
	@mkdir -p $(@D) $(LOG_DIR) $(REPORT_DIR)
	@set -o pipefail; { printf '%s\n' '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
synth: $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/1_synth.sha: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(wildcard constraints/*.sdc) $(CELL_LIBS) $(MACRO_LIBS), \
		$(SYNTH_VERSION) $(WINDOW_DEPTH) $(DONT_USE_CELLS) $(GRADE_SETTINGS))

$(FLOW_DIR)/1_synth.v $(FLOW_DIR)/1_synth.sdc &: $(FLOW_DIR)/1_synth.sha
	$(synth_command)

# FLOORPLAN
floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/2_floorplan.sha: $(FLOW_DIR)/1_synth.v FORCE
	$(call stamp,$(FLOW_DIR)/1_synth.v flow/floorplan.tcl $(SHARED_SCRIPTS),$(PNR_VERSION))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.sha
	$(call stage_command,flow/floorplan.tcl,$(FLOW_DIR)/1_synth.v,$@)

# POWER GRID
pdn: $(FLOW_DIR)/3_pdn.odb

$(FLOW_DIR)/3_pdn.sha: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl $(SHARED_SCRIPTS),$(PNR_VERSION))

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/3_pdn.sha
	$(call stage_command,flow/pdn.tcl,$(FLOW_DIR)/2_floorplan.odb,$@)

# SCAN FLOPS
scan_swap: $(FLOW_DIR)/4_scan.odb

$(FLOW_DIR)/4_scan.sha: $(FLOW_DIR)/3_pdn.odb FORCE
	$(call stamp,$(FLOW_DIR)/3_pdn.odb flow/scan_swap.tcl $(SHARED_SCRIPTS),$(PNR_VERSION))

$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/4_scan.sha
	$(call stage_command,flow/scan_swap.tcl,$(FLOW_DIR)/3_pdn.odb,$@)

# PLACEMENT
place: $(FLOW_DIR)/5_place.odb

$(FLOW_DIR)/5_place.sha: $(FLOW_DIR)/4_scan.odb FORCE
	$(call stamp,$(FLOW_DIR)/4_scan.odb flow/place.tcl flow/spares.tcl $(SHARED_SCRIPTS) $(wildcard constraints/*.sdc),$(PNR_VERSION) $(GRADE_SETTINGS))

$(FLOW_DIR)/5_place.odb $(FLOW_DIR)/5_place.def $(FLOW_DIR)/5_place.v &: $(FLOW_DIR)/5_place.sha
	$(call stage_command,flow/place.tcl,$(FLOW_DIR)/4_scan.odb,$(FLOW_DIR)/5_place.odb)
	@test -s $(FLOW_DIR)/5_place.def && test -s $(FLOW_DIR)/5_place.v

# SCAN CHAINS
scan_stitch: $(FLOW_DIR)/6_stitch.odb

$(FLOW_DIR)/6_stitch.sha: $(FLOW_DIR)/5_place.odb FORCE
	$(call stamp,$(FLOW_DIR)/5_place.odb flow/scan_stitch.tcl $(SHARED_SCRIPTS) $(wildcard constraints/*.sdc),$(PNR_VERSION) $(GRADE_SETTINGS))

$(FLOW_DIR)/6_stitch.odb $(FLOW_DIR)/6_stitch.def $(FLOW_DIR)/scan_chains.tsv $(FLOW_DIR)/scan_chains.json &: $(FLOW_DIR)/6_stitch.sha
	$(call stage_command,flow/scan_stitch.tcl,$(FLOW_DIR)/5_place.odb,$(FLOW_DIR)/6_stitch.odb)

# CLOCK TREE
cts: $(FLOW_DIR)/7_cts.odb

$(FLOW_DIR)/7_cts.sha: $(FLOW_DIR)/6_stitch.odb FORCE
	$(call stamp,$(FLOW_DIR)/6_stitch.odb flow/cts.tcl $(SHARED_SCRIPTS) $(wildcard constraints/*.sdc),$(PNR_VERSION) $(GRADE_SETTINGS))

$(FLOW_DIR)/7_cts.odb $(FLOW_DIR)/7_cts.def &: $(FLOW_DIR)/7_cts.sha
	$(call stage_command,flow/cts.tcl,$(FLOW_DIR)/6_stitch.odb,$(FLOW_DIR)/7_cts.odb)

# ROUTING
route: $(FLOW_DIR)/8_route.odb

$(FLOW_DIR)/8_route.sha: $(FLOW_DIR)/7_cts.odb FORCE
	$(call stamp,$(FLOW_DIR)/7_cts.odb flow/route.tcl $(SHARED_SCRIPTS) $(wildcard constraints/*.sdc),$(PNR_VERSION) $(GRADE_SETTINGS))

$(FLOW_DIR)/8_route.odb $(FLOW_DIR)/8_route.def &: $(FLOW_DIR)/8_route.sha
	$(call stage_command,flow/route.tcl,$(FLOW_DIR)/7_cts.odb,$(FLOW_DIR)/8_route.odb)

# ECO
eco: $(FLOW_DIR)/9_eco.odb

$(FLOW_DIR)/9_eco.sha: $(FLOW_DIR)/8_route.odb FORCE
	$(call stamp,$(FLOW_DIR)/8_route.odb flow/eco.tcl $(SHARED_SCRIPTS) $(wildcard constraints/*.sdc),$(PNR_VERSION) $(GRADE_SETTINGS))

$(FLOW_DIR)/9_eco.odb $(FLOW_DIR)/9_eco.def &: $(FLOW_DIR)/9_eco.sha
	$(call stage_command,flow/eco.tcl,$(FLOW_DIR)/8_route.odb,$(FLOW_DIR)/9_eco.odb)

# FINAL FILES
FINAL_FILES = $(addprefix $(FLOW_DIR)/final.,odb def v gds png)
final: $(FINAL_FILES)

$(FLOW_DIR)/final.sha: $(FLOW_DIR)/9_eco.odb FORCE
	$(call stamp,$(FLOW_DIR)/9_eco.odb flow/final.tcl flow/stream_gds.py $(SHARED_SCRIPTS),$(PNR_VERSION))

$(FINAL_FILES) &: $(FLOW_DIR)/final.sha
	$(call stage_command,flow/final.tcl,$(FLOW_DIR)/9_eco.odb,$(FLOW_DIR)/final.odb)
	@for file in $(FINAL_FILES); do test -s $$file || { echo "final: $$file is missing"; exit 1; }; done

# HAND-OFF VIEWS
# The view scripts are no input of the layout stages.
VIEW_DIR = $(BUILD_DIR)/views
VIEW_CORNERS = slow fast
VIEW_SCRIPTS = flow/abstract.tcl flow/timing_view.tcl flow/hand_off_sdc.tcl flow/scan_description.tcl
STAGE_SCRIPTS += $(VIEW_SCRIPTS)
.PHONY: views
VIEW_FILES = $(addprefix $(VIEW_DIR)/$(DESIGN_TOP),.lef .v .gds _scan.json _mbist.json _spares.tsv _spares.png _clock_tree.png) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_TOP)_$(corner).lib $(VIEW_DIR)/$(DESIGN_TOP)_$(corner).spef) \
	$(foreach mode,$(MODES),$(VIEW_DIR)/$(DESIGN_TOP)_$(mode).sdc)

views: $(VIEW_FILES)
	$(abstract_check_command)
	$(call pin_access_check_command,$(VIEW_DIR)/$(DESIGN_TOP).lef)
	$(timing_view_check_command)

# A top routes a wire from outside the L to every pin of an abstract (VIEW_LEF).
.PHONY: check-pin-access
check-pin-access:
	@mkdir -p $(VIEW_DIR)/logs
	$(call pin_access_check_command,$(or $(VIEW_LEF),$(VIEW_DIR)/$(DESIGN_TOP).lef))

$(VIEW_DIR)/$(DESIGN_TOP).lef: $(FLOW_DIR)/final.odb flow/abstract.tcl flow/common.tcl
	$(call view_command,flow/abstract.tcl,abstract)

$(VIEW_DIR)/$(DESIGN_TOP).v: $(FLOW_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(DESIGN_TOP).gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# The chains are traced in the final database. Shift and capture settings come from their constraints.
$(VIEW_DIR)/$(DESIGN_TOP)_scan.json: $(FLOW_DIR)/final.odb flow/scan_description.tcl flow/common.tcl $(wildcard constraints/*.sdc)
	$(call view_command,flow/scan_description.tcl,scan_description, \
		SCAN_SHIFT_SDC=$(abspath constraints/shift.sdc) SCAN_CAPTURE_SDC=$(abspath constraints/capture.sdc))

# SPARE CELLS
# The list is written from the final database and checked against the plan that the
# placement stage wrote: every spare present, in its cluster, and either tied, unloaded
# and within reach, or used and wired exactly as SPARE_USED lists it (none in release 1.4).
SPARE_USED ?=
SPARE_PLAN = $(FLOW_DIR)/spare_plan.tsv
SPARE_SETTINGS = SPARE_DB=$(abspath $(FLOW_DIR)/final.odb) SPARE_PLAN=$(abspath $(SPARE_PLAN)) \
	SPARE_USED=$(if $(SPARE_USED),$(abspath $(SPARE_USED)))

$(VIEW_DIR)/$(DESIGN_TOP)_spares.tsv: $(FLOW_DIR)/final.odb scripts/spare_list.tcl scripts/spare_used.tcl $(SPARE_USED)
	$(call view_command,scripts/spare_list.tcl,spare_list,$(SPARE_SETTINGS) SPARE_DIR=$(abspath $(VIEW_DIR)))
	@grep -E '^(PASS|FAIL|NOTE|KIND|TOTAL|TRACKS|SPARES)' $(VIEW_DIR)/logs/spare_list.log

$(VIEW_DIR)/$(DESIGN_TOP)_spares.png: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.odb scripts/spare_picture.tcl \
		scripts/picture_layout.tcl
	@mkdir -p $(VIEW_DIR)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(FLOW_DIR)/final.def) PICTURE_PNG=$(abspath $@) \
		SPARE_PLAN=$(abspath $(SPARE_PLAN)) PLATFORM_DIR=$(PLATFORM_DIR) \
		openroad -no_init -threads $(THREADS) -exit scripts/spare_picture.tcl > $(VIEW_DIR)/logs/spare_picture.log 2>&1 \
		|| { tail -n 30 $(VIEW_DIR)/logs/spare_picture.log; exit 1; }

# The clock trees, with the port tree, its leaves and the port registers marked.
$(VIEW_DIR)/$(DESIGN_TOP)_clock_tree.png: $(FLOW_DIR)/final.def scripts/clock_tree_picture.tcl scripts/picture_layout.tcl
	@mkdir -p $(VIEW_DIR)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(FLOW_DIR)/final.def) PICTURE_PNG=$(abspath $@) \
		PLATFORM_DIR=$(PLATFORM_DIR) \
		openroad -no_init -threads $(THREADS) -exit scripts/clock_tree_picture.tcl > $(VIEW_DIR)/logs/clock_tree_picture.log 2>&1 \
		|| { tail -n 30 $(VIEW_DIR)/logs/clock_tree_picture.log; exit 1; }
	@grep '^CLOCK TREE PICTURE' $(VIEW_DIR)/logs/clock_tree_picture.log

# The cases edit the final database in memory and find their flops, nets and spares by
# query. The check must fail on a layout with one spare removed and one spare flop wired in.
SPARE_CASE_DB = $(FLOW_DIR)/final.odb
SPARE_CASE_SETTINGS = SPARE_DB=$(abspath $(SPARE_CASE_DB)) SPARE_PLAN=$(abspath $(SPARE_PLAN))

.PHONY: check-spare-case check-spare-used-case
check-spare-case: $(SPARE_CASE_DB)
	$(spare_case_command)

# Both checks must pass on the base with an empty list of used spares, fail on a spare
# wired in without a row in the list, and fail on every bad row of a list.
check-spare-used-case: $(SPARE_CASE_DB)
	$(spare_used_case_command)

# The MBIST description comes from its source in dft/, after the source is checked against
# the interface document, the testbench's codes and the final netlist's macro instances.
$(VIEW_DIR)/$(DESIGN_TOP)_mbist.json: $(MBIST_SOURCE) scripts/mbist_description.tcl $(MBIST_INCLUDE) \
		doc/interface.rst $(DESIGN_FILE) $(FLOW_DIR)/final.v
	@mkdir -p $(@D)
	tclsh scripts/mbist_description.tcl $(MBIST_FLAGS) -view $@ -netlist $(FLOW_DIR)/final.v $(if $(GRADE),-period-ps $(CORE_PERIOD_PS))

# The check judges the status read's wait at the build's core period.
.PHONY: check-mbist-description check-mbist-description-case
check-mbist-description:
	tclsh scripts/mbist_description.tcl $(MBIST_FLAGS) -period-ps $(CORE_PERIOD_PS)

# At 1,250 ps a run of 2,696 cycles outlasts the wait before the status read
# (161 TCK, 3,220 ns), so the check must fail on its timing and on nothing else.
MBIST_CASE_PERIOD_PS = 1250
check-mbist-description-case:
	@mkdir -p $(BUILD_DIR)
	@$(MAKE) --no-print-directory check-mbist-description CORE_PERIOD_PS=$(MBIST_CASE_PERIOD_PS) > $(BUILD_DIR)/mbist_description_case.log 2>&1; \
	status=$$?; grep '^MBIST DESCRIPTION' $(BUILD_DIR)/mbist_description_case.log; [ $$status -ne 0 ] \
	&& grep -q '^MBIST DESCRIPTION FAIL: the status read samples done 3220 ns after the start, before the [0-9]* ns' \
		$(BUILD_DIR)/mbist_description_case.log \
	|| { echo "check-mbist-description-case: the check did not fail on the run's length at $(MBIST_CASE_PERIOD_PS) ps"; exit 1; }

# The timing views read a copy of the constraints without set_driving_cell.
$(VIEW_DIR)/model_sdc/func.sdc: $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	for file in $^; do sed '/^[[:space:]]*set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	! grep -l set_driving_cell $(@D)/*.sdc

$(VIEW_DIR)/$(DESIGN_TOP)_%.lib $(VIEW_DIR)/$(DESIGN_TOP)_%.spef: $(FLOW_DIR)/final.odb $(VIEW_DIR)/model_sdc/func.sdc \
		flow/timing_view.tcl flow/common.tcl
	$(call view_command,flow/timing_view.tcl,timing_$*,VIEW_CORNER=$* VIEW_SDC=$(abspath $(VIEW_DIR)/model_sdc/func.sdc))

$(VIEW_DIR)/$(DESIGN_TOP)_%.sdc: constraints/%.sdc $(wildcard constraints/*.sdc) flow/hand_off_sdc.tcl flow/common.tcl \
		$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_TOP)_$(corner).spef)
	$(call view_command,flow/hand_off_sdc.tcl,sdc_$*,VIEW_MODE=$* VIEW_SDC=$(abspath $<))

# WORKLOAD POWER
# The breakdown reads the power and activity files of a sign-off run that ran the power check.
POWER_SIGNOFF ?= build/signoff/$(SIGNOFF_NAME)
POWER_DB ?= $(FLOW_DIR)/final.odb

.PHONY: power-breakdown
power-breakdown:
	$(power_breakdown_command)

# ROUTED TRACK USE
.PHONY: congestion
congestion: $(FLOW_DIR)/final.odb
	$(congestion_command)

# WORST PATHS OF THE SIGN-OFF RUN
.PHONY: paths
paths: $(PATHS_DB)
	$(paths_command)

# HOLD CELLS ON THE INPUT PATHS
# Every hold delay cell on a writeback, redirect or refill input path, with the
# worst setup slack through it, on the final database with the sign-off run's
# slow-corner parasitics (PATHS_SIGNOFF). A cell under the setup bar fails
# unless INPUT_HOLD_NAMED gives its need.
INPUT_HOLD_SETUP_PS = 50
INPUT_HOLD_NAMED = flow/input_hold_named.tsv

.PHONY: input-hold-cells check-input-hold-case
input-hold-cells: $(FLOW_DIR)/final.odb
	$(call input_hold_cells_command,$(INPUT_HOLD_SETUP_PS),$(INPUT_HOLD_NAMED))

# The case moves the bar above the five worst cells and names the worst with a
# need, the best and a cell that does not exist. Each cell under the bar but the
# worst must fail with its slack, and so must the best and the missing cell.
check-input-hold-case: $(FLOW_DIR)/final.odb
	$(input_hold_case_command)

# CI
ci:
	scripts/ci.sh

# CI FLOW
# The placed design must have every endpoint constrained, every SDC name matched in every
# mode, legal macros and every supply pin connected.
ci-flow: $(addprefix gate-,$(MODES))

$(addprefix gate-,$(MODES)): gate-%: $(FLOW_DIR)/5_place.odb
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(call gate_command,$*)

check-floorplan: $(FLOW_DIR)/5_place.odb
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(floorplan_check_command)

# EQUIVALENCE
equivalence: $(FLOW_DIR)/5_place.v
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in $(LOG_DIR)
	$(reference_command)
	$(call equivalence_command,$(FLOW_DIR)/5_place.v)

equivalence-synth: $(FLOW_DIR)/1_synth.v
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in $(LOG_DIR)
	$(reference_command)
	$(call equivalence_command,$(FLOW_DIR)/1_synth.v)

# RTL OF RECORD AGAINST RELEASE 1.3
# Release 1.3's RTL is its commit's rtl/ with the CTRL patch of that commit applied. The
# synthesized RTL of record is proved equal to it, as sign-off's equiv proves the same
# netlist equal to the RTL of record.
RELEASE_13_COMMIT = 8934602
RELEASE_13_DIR = $(BUILD_DIR)/release_13
# An older release's RTL is the list of its own commit: the 16 KB part's files came later.
# release_rtl COMMIT,FOLDER
release_rtl = $(addprefix $(2)/,$(filter %.v %.sv,$(shell git ls-tree -r --name-only $(1) rtl)))
RELEASE_13_RTL = $(call release_rtl,$(RELEASE_13_COMMIT),$(RELEASE_13_DIR)/src)

.PHONY: equivalence-release-13 equivalence-release-13-case
$(RELEASE_13_DIR)/src/patched:
	rm -rf $(RELEASE_13_DIR)/src
	mkdir -p $(RELEASE_13_DIR)/src
	git archive $(RELEASE_13_COMMIT) rtl tb design.json eco/ctrl/rtl.patch | tar -x -C $(RELEASE_13_DIR)/src
	patch --quiet --no-backup-if-mismatch -d $(RELEASE_13_DIR)/src -p1 < $(RELEASE_13_DIR)/src/eco/ctrl/rtl.patch
	touch $@

equivalence-release-13: $(FLOW_DIR)/1_synth.v $(RELEASE_13_DIR)/src/patched
	$(MAKE) --no-print-directory -o $(FLOW_DIR)/1_synth.v equivalence-synth RTL_FILES="$(RELEASE_13_RTL)" \
		EQUIVALENCE_DIR=$(RELEASE_13_DIR)/equivalence

# The same proof against release 1.2's RTL, which has no CTRL register, must fail.
equivalence-release-13-case: $(FLOW_DIR)/1_synth.v
	rm -rf $(RELEASE_13_DIR)/case
	mkdir -p $(RELEASE_13_DIR)/case
	git archive $(CTRL_OFF_BASE) rtl | tar -x -C $(RELEASE_13_DIR)/case
	! $(MAKE) --no-print-directory -o $(FLOW_DIR)/1_synth.v equivalence-synth \
		RTL_FILES="$(call release_rtl,$(CTRL_OFF_BASE),$(RELEASE_13_DIR)/case)" \
		EQUIVALENCE_DIR=$(RELEASE_13_DIR)/case/equivalence > $(RELEASE_13_DIR)/case/make.log 2>&1
	$(call equivalence_case_command,$(RELEASE_13_DIR)/case/equivalence)

# CTRL AT 0
# With both CTRL bits held at 0, the block must act as release 1.2 but for address 0x05,
# which answers 0 without the error bit. The RTL with the bits tied low (ctrl_off.patch)
# is synthesized and proved equal to release 1.2's RTL, taken from its commit, with 0x05
# mapped as a register that reads 0 (ref_0x05.patch).
CTRL_OFF_BASE = a100146
CTRL_OFF_DIR = $(BUILD_DIR)/eco/ctrl_off
CTRL_OFF_RTL = $(addprefix $(CTRL_OFF_DIR)/,$(sort $(wildcard rtl/*.v rtl/*.sv)))
CTRL_OFF_REF = $(call release_rtl,$(CTRL_OFF_BASE),$(CTRL_OFF_DIR)/ref)

.PHONY: equivalence-ctrl-off
$(CTRL_OFF_DIR)/patched: $(RTL_FILES) eco/ctrl/ctrl_off.patch eco/ctrl/ref_0x05.patch
	rm -rf $(CTRL_OFF_DIR)/rtl $(CTRL_OFF_DIR)/ref
	mkdir -p $(CTRL_OFF_DIR)/ref
	cp -r rtl $(CTRL_OFF_DIR)/rtl
	patch --quiet --no-backup-if-mismatch -d $(CTRL_OFF_DIR) -p1 < eco/ctrl/ctrl_off.patch
	git archive $(CTRL_OFF_BASE) rtl | tar -x -C $(CTRL_OFF_DIR)/ref
	patch --quiet --no-backup-if-mismatch -d $(CTRL_OFF_DIR)/ref -p1 < eco/ctrl/ref_0x05.patch
	touch $@

equivalence-ctrl-off: $(CTRL_OFF_DIR)/patched
	$(MAKE) --no-print-directory synth FLOW_DIR=$(CTRL_OFF_DIR)/flow RTL_FILES="$(CTRL_OFF_RTL)"
	$(MAKE) --no-print-directory -o $(CTRL_OFF_DIR)/flow/1_synth.v equivalence-synth FLOW_DIR=$(CTRL_OFF_DIR)/flow \
		RTL_FILES="$(CTRL_OFF_REF)" EQUIVALENCE_DIR=$(CTRL_OFF_DIR)/equivalence

# The same proof against release 1.2's RTL as it stands, where 0x05 answers with the error
# bit, must fail.
.PHONY: equivalence-ctrl-off-case
equivalence-ctrl-off-case: $(CTRL_OFF_DIR)/patched
	$(MAKE) --no-print-directory synth FLOW_DIR=$(CTRL_OFF_DIR)/flow RTL_FILES="$(CTRL_OFF_RTL)"
	rm -rf $(CTRL_OFF_DIR)/case
	mkdir -p $(CTRL_OFF_DIR)/case
	git archive $(CTRL_OFF_BASE) rtl | tar -x -C $(CTRL_OFF_DIR)/case
	! $(MAKE) --no-print-directory -o $(CTRL_OFF_DIR)/flow/1_synth.v equivalence-synth FLOW_DIR=$(CTRL_OFF_DIR)/flow \
		RTL_FILES="$(subst $(CTRL_OFF_DIR)/ref/,$(CTRL_OFF_DIR)/case/,$(CTRL_OFF_REF))" \
		EQUIVALENCE_DIR=$(CTRL_OFF_DIR)/case/equivalence > $(CTRL_OFF_DIR)/case/make.log 2>&1
	$(call equivalence_case_command,$(CTRL_OFF_DIR)/case/equivalence)

# The testbench must fail on each fault of the CTRL change in tests/cases/ctrl_bench_faults.tsv,
# each in a copy of the patched sources, with a BENCH FAIL line of its own. A fault that the
# bench passes, or a run that ends without a bench verdict, fails the case.
BENCH_CASE_DIR = $(BUILD_DIR)/eco/bench_case
BENCH_FAULTS = tests/cases/ctrl_bench_faults.tsv

.PHONY: check-ctrl-bench-case
check-ctrl-bench-case: $(MACRO_VIEWS) scripts/bench_faults.py $(BENCH_FAULTS)
	rm -rf $(BENCH_CASE_DIR)
	python3 scripts/bench_faults.py --faults $(BENCH_FAULTS) --src . \
		--config $(SIGNOFF_CONFIG) --out $(BENCH_CASE_DIR)
	$(bench_case_command)

# METAL-ONLY CHANGES
# A metal-only change on a released layout has make rules of its own, which the main
# flow never calls (make eco-final ECO_DIR=eco/NAME BASE_COMMIT=COMMIT).
include flow/metal_only/rules.mk

# DESIGN DESCRIPTION OF THE GRADE
# A speed grade's sign-off reads the design description with its own core period, so
# that the testbench, the gate-level runs and the workload run at that period.
GRADE_DESIGN = $(BUILD_DIR)/design.json

$(GRADE_DESIGN): design.json Makefile
	@mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		[clock.update(period_ns=float(sys.argv[2]) / 1000, target_ns=float(sys.argv[2]) / 1000) \
		for clock in design["clocks"] if clock["port"] == "clk"]; \
		json.dump(design, open(sys.argv[3], "w"), indent=2)' $< $(CORE_PERIOD_PS) $@

# MEMORY VIEWS FOR SIGN-OFF
# The sign-off configuration reads copies of the kit's memory views without their power
# groups, since it adds the specification's power of each memory per instance.
MACRO_VIEW_DIR = build/macro_views
MACRO_VIEWS = $(foreach macro,$(MACROS),$(MACRO_VIEW_DIR)/$(macro).lib)
.PHONY: macro-views
macro-views: $(MACRO_VIEWS)

$(MACRO_VIEW_DIR)/%.lib: $(LIB_DIR)/%.lib scripts/macro_views.tcl
	tclsh scripts/macro_views.tcl $< $@

# SIGN-OFF
early: $(FLOW_DIR)/5_place.def $(MACRO_VIEWS) $(if $(GRADE),$(GRADE_DESIGN))
	$(early_command)

bench: $(MACRO_VIEWS) $(if $(GRADE),$(GRADE_DESIGN))
	$(bench_command)

# The sign-off command first, then the hand-off views, which the scan shift simulation
# reads, and the project's own checks on the same files. A failing step stops the rest,
# so every miss is seen before the next run. SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_FLAGS ?=

# The CTRL bench case belongs to the 8 KB part's history; the 16 KB part has none. The
# proofs against releases 1.2 and 1.3 hold only for the RTL before the release 1.6 repairs
# and are not run here (README, "Releases").
OWN_CHECKS = reset-sim scan-sim check-mbist-description check-mbist-description-case check-bump-sources check-slvt \
	check-ir-mbist check-clocks check-floorplan-final check-spare-case check-spare-used-case \
	input-hold-cells check-input-hold-case
ifeq ($(PART),)
OWN_CHECKS += check-ctrl-bench-case
endif

signoff: $(FINAL_FILES) $(MACRO_VIEWS) $(FLOW_DIR)/1_synth.v $(if $(GRADE),$(GRADE_DESIGN))
	$(signoff_command)
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory $(OWN_CHECKS)

# The sign-off configuration's drop sources are the bump points that the power grid stage wrote.
.PHONY: check-bump-sources
check-bump-sources: $(FLOW_DIR)/3_pdn.odb
	tclsh scripts/check_bump_sources.tcl signoff/$(DESIGN_TOP).shared.toml $(FLOW_DIR)/bumps.toml

check-floorplan-final: $(FINAL_FILES)
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(final_floorplan_check_command)

clean:
	rm -rf $(FLOW_DIR) $(EQUIVALENCE_DIR) $(BUILD_DIR)/signoff_bench

FORCE:
