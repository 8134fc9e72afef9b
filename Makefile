DESIGN_TOP = mccall_ifu
THREADS ?= 8

# Empty builds the RTL's own window depth, which sign-off also reads. Set it only for trials.
WINDOW_DEPTH ?=

RTL_FILES := $(sort $(wildcard rtl/*.v rtl/*.sv))
SDC_FILE = constraints/func.sdc
MODES = func shift capture mbist
BENCH_CHECKS = lock,design,bench,coverage,mutants

SHELL = /bin/bash

FLOW_DIR = build/flow
LOG_DIR = $(FLOW_DIR)/logs
REPORT_DIR = $(FLOW_DIR)/reports
EQUIVALENCE_DIR = build/equivalence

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

MACROS = fakeram_256x128 fakeram_32x46 fakeregfile_64x64 fakeram7_256x32
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS = $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach tag,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# Scan swapping needs a scan twin for every flip-flop (DFFHQN to SDFH), so flops without one
# are barred, as are the scan flops and clock gates themselves. The weak xp and x1p sizes
# stay barred as on the stock platform.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

export PLATFORM_DIR CELL_LIBS CELL_LIBS_FAST MACRO_LIBS MACRO_LEFS TECH_LEF CELL_LEFS DONT_USE_CELLS THREADS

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
		$(SYNTH_VERSION) $(WINDOW_DEPTH) $(DONT_USE_CELLS))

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
	$(call stamp,$(FLOW_DIR)/4_scan.odb flow/place.tcl flow/spares.tcl $(SHARED_SCRIPTS) $(wildcard constraints/*.sdc),$(PNR_VERSION))

$(FLOW_DIR)/5_place.odb $(FLOW_DIR)/5_place.def $(FLOW_DIR)/5_place.v &: $(FLOW_DIR)/5_place.sha
	$(call stage_command,flow/place.tcl,$(FLOW_DIR)/4_scan.odb,$(FLOW_DIR)/5_place.odb)
	@test -s $(FLOW_DIR)/5_place.def && test -s $(FLOW_DIR)/5_place.v

# SCAN CHAINS
scan_stitch: $(FLOW_DIR)/6_stitch.odb

$(FLOW_DIR)/6_stitch.sha: $(FLOW_DIR)/5_place.odb FORCE
	$(call stamp,$(FLOW_DIR)/5_place.odb flow/scan_stitch.tcl $(SHARED_SCRIPTS) $(wildcard constraints/*.sdc),$(PNR_VERSION))

$(FLOW_DIR)/6_stitch.odb $(FLOW_DIR)/6_stitch.def $(FLOW_DIR)/scan_chains.tsv $(FLOW_DIR)/scan_chains.json &: $(FLOW_DIR)/6_stitch.sha
	$(call stage_command,flow/scan_stitch.tcl,$(FLOW_DIR)/5_place.odb,$(FLOW_DIR)/6_stitch.odb)

# CLOCK TREE
cts: $(FLOW_DIR)/7_cts.odb

$(FLOW_DIR)/7_cts.sha: $(FLOW_DIR)/6_stitch.odb FORCE
	$(call stamp,$(FLOW_DIR)/6_stitch.odb flow/cts.tcl $(SHARED_SCRIPTS) $(wildcard constraints/*.sdc),$(PNR_VERSION))

$(FLOW_DIR)/7_cts.odb $(FLOW_DIR)/7_cts.def &: $(FLOW_DIR)/7_cts.sha
	$(call stage_command,flow/cts.tcl,$(FLOW_DIR)/6_stitch.odb,$(FLOW_DIR)/7_cts.odb)

# ROUTING
route: $(FLOW_DIR)/8_route.odb

$(FLOW_DIR)/8_route.sha: $(FLOW_DIR)/7_cts.odb FORCE
	$(call stamp,$(FLOW_DIR)/7_cts.odb flow/route.tcl $(SHARED_SCRIPTS) $(wildcard constraints/*.sdc),$(PNR_VERSION))

$(FLOW_DIR)/8_route.odb $(FLOW_DIR)/8_route.def &: $(FLOW_DIR)/8_route.sha
	$(call stage_command,flow/route.tcl,$(FLOW_DIR)/7_cts.odb,$(FLOW_DIR)/8_route.odb)

# ECO
eco: $(FLOW_DIR)/9_eco.odb

$(FLOW_DIR)/9_eco.sha: $(FLOW_DIR)/8_route.odb FORCE
	$(call stamp,$(FLOW_DIR)/8_route.odb flow/eco.tcl $(SHARED_SCRIPTS) $(wildcard constraints/*.sdc),$(PNR_VERSION))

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
VIEW_DIR = build/views
VIEW_CORNERS = slow fast
VIEW_SCRIPTS = flow/abstract.tcl flow/timing_view.tcl flow/hand_off_sdc.tcl flow/scan_description.tcl
STAGE_SCRIPTS += $(VIEW_SCRIPTS)
.PHONY: views
VIEW_FILES = $(addprefix $(VIEW_DIR)/$(DESIGN_TOP),.lef .v .gds _scan.json _mbist.json _spares.tsv _spares.png) \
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
# placement stage wrote: every spare present, in its cluster, tied, unloaded and within reach.
# A metal-only change names its used spares in SPARE_USED (eco/ctrl/spares.tsv), and each
# of them must be wired exactly as listed. Empty means that no spare is used.
SPARE_USED ?=
SPARE_SETTINGS = SPARE_DB=$(abspath $(FLOW_DIR)/final.odb) SPARE_PLAN=$(abspath $(FLOW_DIR)/spare_plan.tsv) \
	SPARE_USED=$(if $(SPARE_USED),$(abspath $(SPARE_USED)))

$(VIEW_DIR)/$(DESIGN_TOP)_spares.tsv: $(FLOW_DIR)/final.odb scripts/spare_list.tcl scripts/spare_used.tcl $(SPARE_USED)
	$(call view_command,scripts/spare_list.tcl,spare_list,$(SPARE_SETTINGS) SPARE_DIR=$(abspath $(VIEW_DIR)))
	@grep -E '^(PASS|FAIL|KIND|TOTAL|TRACKS|SPARES)' $(VIEW_DIR)/logs/spare_list.log

$(VIEW_DIR)/$(DESIGN_TOP)_spares.png: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.odb scripts/spare_picture.tcl
	@mkdir -p $(VIEW_DIR)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(FLOW_DIR)/final.def) PICTURE_PNG=$(abspath $@) \
		SPARE_PLAN=$(abspath $(FLOW_DIR)/spare_plan.tsv) PLATFORM_DIR=$(PLATFORM_DIR) \
		openroad -no_init -threads $(THREADS) -exit scripts/spare_picture.tcl > $(VIEW_DIR)/logs/spare_picture.log 2>&1 \
		|| { tail -n 30 $(VIEW_DIR)/logs/spare_picture.log; exit 1; }

# The check must fail on a layout with one spare removed and one spare flop wired in.
.PHONY: check-spare-case check-spare-used-case
check-spare-case: $(FLOW_DIR)/final.odb
	$(spare_case_command)

# Both checks must pass on the layout with an empty list of used spares, fail on a spare
# wired in without a row in the list, and fail on every bad row of a list.
check-spare-used-case: $(FLOW_DIR)/final.odb
	$(spare_used_case_command)

# The MBIST description comes from its source in dft/, after the source is checked against
# the interface document, the testbench's codes and the final netlist's macro instances.
$(VIEW_DIR)/$(DESIGN_TOP)_mbist.json: dft/mbist.json scripts/mbist_description.tcl tb/ifu_mbist_codes.svh \
		doc/interface.rst design.json $(FLOW_DIR)/final.v
	@mkdir -p $(@D)
	tclsh scripts/mbist_description.tcl -view $@ -netlist $(FLOW_DIR)/final.v

.PHONY: check-mbist-description
check-mbist-description:
	tclsh scripts/mbist_description.tcl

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
POWER_SIGNOFF ?= build/signoff/$(DESIGN_TOP)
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
paths: $(FLOW_DIR)/final.odb
	$(paths_command)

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

# RELEASE 1.0 AS THE REFERENCE
# The clock gates of release 1.1 must change nothing that release 1.0 did, so
# the synthesized netlist is also proved equal to the RTL of release 1.0, taken
# from its commit, at every output and memory pin.
RELEASE_1_0 = 9501330
RELEASE_1_0_DIR = build/equivalence_1.0
release_1_0_rtl = $(addprefix $(RELEASE_1_0_DIR)/,$(shell git ls-tree --name-only $(RELEASE_1_0) rtl/))

.PHONY: equivalence-1.0
equivalence-1.0: $(FLOW_DIR)/1_synth.v
	rm -rf $(RELEASE_1_0_DIR)
	mkdir -p $(RELEASE_1_0_DIR)/in $(LOG_DIR)
	git archive $(RELEASE_1_0) rtl | tar -x -C $(RELEASE_1_0_DIR)
	$(call reference_command,$(release_1_0_rtl),$(RELEASE_1_0_DIR))
	$(call equivalence_command,$(FLOW_DIR)/1_synth.v,$(RELEASE_1_0_DIR))

# RELEASE 1.2 BASE
# The metal-only changes of release 1.3 edit the layout of release 1.2, rebuilt from its
# commit and held to the checksums of its final netlist, DEF and GDS. The rebuild is redone
# only when the commit or the checksums change.
BASE_COMMIT = a100146
BASE_DIR = build/base
BASE_SUMS = eco/ctrl/base.sha256
BASE_FINAL = $(addprefix $(BASE_DIR)/src/build/flow/,final.odb final.def final.v final.gds spare_plan.tsv)

.PHONY: eco-base check-base-case
eco-base: $(BASE_DIR)/checked

$(BASE_DIR)/source.sha: FORCE
	$(call stamp,$(BASE_SUMS),$(BASE_COMMIT))

# The rebuild takes none of this make's settings but the thread count, so a trial
# WINDOW_DEPTH never reaches the base.
$(BASE_FINAL) &: $(BASE_DIR)/source.sha
	rm -rf $(BASE_DIR)/src $(BASE_DIR)/checked
	mkdir -p $(BASE_DIR)/src
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/src
	env -u MAKEFLAGS -u MFLAGS -u WINDOW_DEPTH make -C $(BASE_DIR)/src --no-print-directory final THREADS=$(THREADS) \
		> $(BASE_DIR)/make.log 2>&1 || { tail -n 30 $(BASE_DIR)/make.log; echo "BASE FAIL: make final stopped in $(BASE_DIR)/src"; exit 1; }
	@for file in $(BASE_FINAL); do test -s $$file || { echo "BASE FAIL: $$file is missing"; exit 1; }; done

$(BASE_DIR)/checked: $(BASE_FINAL) $(BASE_SUMS) scripts/check_base.tcl
	tclsh scripts/check_base.tcl $(BASE_SUMS) $(BASE_DIR)/src/build/flow
	touch $@

# The check must fail on a checksum file with one wrong digest, on that file alone.
BASE_FLOW ?= $(BASE_DIR)/src/build/flow

check-base-case:
	@mkdir -p $(BASE_DIR)
	@tclsh scripts/check_base.tcl tests/cases/base_wrong.sha256 $(BASE_FLOW) > $(BASE_DIR)/case.log 2>&1; \
	status=$$?; cat $(BASE_DIR)/case.log; [ $$status -eq 1 ] \
	&& grep -q '^FAIL final.def: sha256 ' $(BASE_DIR)/case.log \
	&& grep -q '^PASS final.v: ' $(BASE_DIR)/case.log && grep -q '^PASS final.gds: ' $(BASE_DIR)/case.log \
	&& grep -q '^BASE FAIL: final.def in ' $(BASE_DIR)/case.log \
	|| { echo "check-base-case: the check did not fail on final.def alone"; exit 1; }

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
early: $(FLOW_DIR)/5_place.def $(MACRO_VIEWS)
	$(early_command)

bench: $(MACRO_VIEWS)
	$(bench_command)

# The sign-off command first, then the hand-off views, which the scan shift simulation
# reads, and the project's own checks on the same files. A failing step stops the rest,
# so every miss is seen before the next run. SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_FLAGS ?=

signoff: $(FINAL_FILES) $(MACRO_VIEWS)
	$(signoff_command)
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory reset-sim scan-sim check-mbist-description check-bump-sources check-slvt \
		check-ir-mbist check-clocks check-floorplan-final check-spare-case check-spare-used-case

# The sign-off configuration's drop sources are the bump points that the power grid stage wrote.
.PHONY: check-bump-sources
check-bump-sources: $(FLOW_DIR)/3_pdn.odb
	tclsh scripts/check_bump_sources.tcl $(SIGNOFF_CONFIG) $(FLOW_DIR)/bumps.toml

check-floorplan-final: $(FINAL_FILES)
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(final_floorplan_check_command)

clean:
	rm -rf $(FLOW_DIR) $(EQUIVALENCE_DIR) build/signoff_bench

FORCE:
