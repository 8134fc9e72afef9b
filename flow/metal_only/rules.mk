# RELEASE CHECKSUMS
# After a release run, the digests of its final netlist, DEF and GDS are written in the
# form that the base check reads, so that a later metal-only change can start from it.
# The files are read as they stand in FLOW_DIR and never built here.
RELEASE_SUMS ?= $(FLOW_DIR)/base.sha256

.PHONY: base-sums
base-sums:
	@tclsh scripts/check_base.tcl -write "commit $$(git rev-parse --short=7 HEAD)$$(git diff --quiet HEAD -- || echo ' with uncommitted changes'), built by make final $(if $(GRADE),GRADE=$(GRADE) )THREADS=$(THREADS)" \
		$(RELEASE_SUMS) $(FLOW_DIR)

# METAL-ONLY CHANGE
# A change lives in its own folder (ECO_DIR: rtl.patch, logic.tsv, spares.tsv, moves.tsv,
# base.sha256 and its sign-off configuration) and edits the layout of a released base
# (BASE_COMMIT), which is rebuilt from its commit and held to its checksums. Everything
# is built under build/eco/NAME, apart from the main flow.
METAL_ONLY_TARGETS = eco-base eco-sources eco-synth patch eco-final eco-signoff check-base-case check-patch-plan \
	check-patch-logic check-patch-logic-case patch-drc-cover
.PHONY: $(METAL_ONLY_TARGETS)

ifeq ($(strip $(ECO_DIR)),)
$(METAL_ONLY_TARGETS):
	@echo "$@: give the change's folder and its base, as in make $@ ECO_DIR=eco/ctrl BASE_COMMIT=a100146"; exit 1
else

ECO_NAME = $(notdir $(patsubst %/,%,$(ECO_DIR)))
ECO_BUILD = build/eco/$(ECO_NAME)
ECO_SCRIPTS = flow/metal_only
ECO_CONFIG = $(ECO_DIR)/$(DESIGN_TOP).toml
BASE_HASH := $(shell git rev-parse --verify --quiet '$(BASE_COMMIT)^{commit}')

# SETTINGS
.PHONY: eco-settings
eco-settings:
	@test -n "$(BASE_HASH)" || { echo "METAL-ONLY FAIL: BASE_COMMIT '$(BASE_COMMIT)' is no commit"; exit 1; }
	@for file in rtl.patch logic.tsv spares.tsv moves.tsv base.sha256 $(DESIGN_TOP).toml; do \
		test -s $(ECO_DIR)/$$file || { echo "METAL-ONLY FAIL: $(ECO_DIR)/$$file is missing"; exit 1; }; done

# BASE
# The rebuild takes none of this make's settings but the thread count, so a trial
# WINDOW_DEPTH never reaches the base. Its checksums hold only at the release's thread count.
BASE_DIR = $(ECO_BUILD)/base
BASE_FLOW = $(BASE_DIR)/src/$(BUILD_DIR)/flow
BASE_SUMS = $(ECO_DIR)/base.sha256
BASE_FINAL = $(addprefix $(BASE_FLOW)/,final.odb final.def final.v final.gds spare_plan.tsv)

eco-base: $(BASE_DIR)/checked

# The rebuild is redone only when the commit or the checksums change.
$(ECO_BUILD)/base.sha: eco-settings FORCE
	$(call stamp,$(BASE_SUMS),$(BASE_HASH))

$(BASE_FINAL) &: $(ECO_BUILD)/base.sha
	rm -rf $(BASE_DIR)
	mkdir -p $(BASE_DIR)/src
	git archive $(BASE_HASH) | tar -x -C $(BASE_DIR)/src
	env -u MAKEFLAGS -u MFLAGS -u WINDOW_DEPTH -u CORE_PERIOD_PS -u FLOW_SDC_ON_EXTRACTED -u FLOW_HOLD_SETUP_MARGIN \
		-u FLOW_GATE_LEAF_BYPASS make -C $(BASE_DIR)/src --no-print-directory final THREADS=$(THREADS) $(if $(GRADE),GRADE=$(GRADE)) \
		> $(BASE_DIR)/make.log 2>&1 || { tail -n 30 $(BASE_DIR)/make.log; echo "BASE FAIL: make final stopped in $(BASE_DIR)/src"; exit 1; }
	@for file in $(BASE_FINAL); do test -s $$file || { echo "BASE FAIL: $$file is missing"; exit 1; }; done

$(BASE_DIR)/checked: $(BASE_FINAL) $(BASE_SUMS) scripts/check_base.tcl
	tclsh scripts/check_base.tcl $(BASE_SUMS) $(BASE_FLOW)
	touch $@

# The check must fail on the change's checksums with the final.def digest altered, on that file alone.
check-base-case: $(BASE_DIR)/checked
	@awk '$$2 == "final.def" { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2); print $$1 "  " $$2; next } { print }' \
		$(BASE_SUMS) > $(BASE_DIR)/case.sha256
	@! cmp -s $(BASE_SUMS) $(BASE_DIR)/case.sha256 || { echo "check-base-case: $(BASE_SUMS) has no final.def digest"; exit 1; }
	@tclsh scripts/check_base.tcl $(BASE_DIR)/case.sha256 $(BASE_FLOW) > $(BASE_DIR)/case.log 2>&1; \
	status=$$?; cat $(BASE_DIR)/case.log; [ $$status -eq 1 ] \
	&& grep -q '^FAIL final.def: sha256 ' $(BASE_DIR)/case.log \
	&& grep -q '^PASS final.v: ' $(BASE_DIR)/case.log && grep -q '^PASS final.gds: ' $(BASE_DIR)/case.log \
	&& grep -q '^BASE FAIL: final.def in ' $(BASE_DIR)/case.log \
	|| { echo "check-base-case: the check did not fail on final.def alone"; exit 1; }

# SOURCES
# The change's RTL, models and testbench are the base's with rtl.patch applied, in a copy.
# Its design file names the copy's files from the project's root.
ECO_SOURCE_DIR = $(ECO_BUILD)/src
ECO_DESIGN = $(ECO_BUILD)/design.json
# The list is taken when a recipe runs, after the copy is made, and by the shell, because
# make keeps the folder listing that it read first.
ECO_RTL_FILES = $(sort $(shell ls $(ECO_SOURCE_DIR)/rtl/*.v $(ECO_SOURCE_DIR)/rtl/*.sv 2>/dev/null))

eco-sources: $(ECO_SOURCE_DIR)/patched

$(ECO_BUILD)/sources.sha: eco-settings FORCE
	$(call stamp,$(ECO_DIR)/rtl.patch,$(BASE_HASH))

$(ECO_SOURCE_DIR)/patched: $(ECO_BUILD)/sources.sha
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)
	git archive $(BASE_HASH) rtl models tb design.json | tar -x -C $(ECO_SOURCE_DIR)
	patch --quiet --no-backup-if-mismatch -d $(ECO_SOURCE_DIR) -p1 < $(ECO_DIR)/rtl.patch
	sed -E 's#"(rtl|models|tb)([/"])#"$(ECO_SOURCE_DIR)/\1\2#g' $(ECO_SOURCE_DIR)/design.json > $(ECO_DESIGN)
	touch $@

# Sign-off's equivalence and rtl checks read a netlist synthesized from the copy.
ECO_FLOW_DIR = $(ECO_BUILD)/flow

eco-synth: $(ECO_SOURCE_DIR)/patched
	$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO_FLOW_DIR) RTL_FILES="$(ECO_RTL_FILES)" ECO_DIR=

# PATCH STAGES
# logic.tsv is the change as gates and moved pins against the base netlist.
# scripts/eco_plan.py maps each gate onto the nearest free spare that serves it and
# writes spares.tsv and moves.tsv, which are committed and held to a fresh run of it
# (check-patch-plan). The edit stage wires the spares and moves the pins on the rebuilt
# base, the changed nets are routed alone while every other net is held as special wiring,
# their wires are spliced back, and the result is timed and compared with the base.
PATCH_DIR = $(ECO_BUILD)/patch
PATCH_LAYERS = M2-M4
PATCH_LISTS = $(ECO_DIR)/spares.tsv $(ECO_DIR)/moves.tsv

patch: $(PATCH_DIR)/5_patch.odb

$(PATCH_DIR)/1_edit.sha: $(BASE_DIR)/checked FORCE
	$(call stamp,$(BASE_FLOW)/final.odb $(PATCH_LISTS) $(ECO_SCRIPTS)/edit.tcl flow/common.tcl,$(PNR_VERSION))

$(PATCH_DIR)/1_edit.odb $(PATCH_DIR)/1_edit.def $(PATCH_DIR)/changed_nets.txt &: $(PATCH_DIR)/1_edit.sha
	$(call patch_command,$(ECO_SCRIPTS)/edit.tcl,1_edit,FLOW_IN=$(abspath $(BASE_FLOW)/final.odb) \
		FLOW_OUT=$(abspath $(PATCH_DIR)/1_edit.odb) ECO_SPARES=$(abspath $(ECO_DIR)/spares.tsv) \
		ECO_MOVES=$(abspath $(ECO_DIR)/moves.tsv))

$(PATCH_DIR)/2_held.def $(PATCH_DIR)/tops.txt &: $(PATCH_DIR)/1_edit.def scripts/eco_def.py
	python3 scripts/eco_def.py hold --lef $(TECH_LEF) --changed $(PATCH_DIR)/changed_nets.txt \
		--tops $(PATCH_DIR)/tops.txt $(PATCH_DIR)/1_edit.def $(PATCH_DIR)/2_held.def

$(PATCH_DIR)/3_routed.def: $(PATCH_DIR)/2_held.def $(PATCH_DIR)/tops.txt $(ECO_SCRIPTS)/route.tcl tools/patch_route.tcl
	$(call patch_command,$(ECO_SCRIPTS)/route.tcl,3_route,ECO_HELD_DEF=$(abspath $(PATCH_DIR)/2_held.def) \
		ECO_ROUTED_DEF=$(abspath $@) ECO_LAYERS=$(PATCH_LAYERS) ECO_TOPS=$(abspath $(PATCH_DIR)/tops.txt))

$(PATCH_DIR)/4_spliced.def: $(PATCH_DIR)/3_routed.def $(PATCH_DIR)/1_edit.def scripts/eco_def.py
	python3 scripts/eco_def.py splice --changed $(PATCH_DIR)/changed_nets.txt --routed $(PATCH_DIR)/3_routed.def \
		$(PATCH_DIR)/1_edit.def $@

# A cell that differs from the base stops the patch here.
$(PATCH_DIR)/5_patch.odb $(PATCH_DIR)/5_patch.def &: $(PATCH_DIR)/4_spliced.def $(ECO_SCRIPTS)/load.tcl scripts/eco_layers.py
	$(call patch_command,$(ECO_SCRIPTS)/load.tcl,5_load,ECO_SPLICED_DEF=$(abspath $(PATCH_DIR)/4_spliced.def) \
		FLOW_OUT=$(abspath $(PATCH_DIR)/5_patch.odb))
	python3 scripts/eco_layers.py --lef $(TECH_LEF) --nets $(PATCH_DIR)/rerouted_nets.txt \
		-- $(BASE_FLOW)/final.def $(PATCH_DIR)/5_patch.def > $(PATCH_DIR)/layers.rpt \
		|| { cat $(PATCH_DIR)/layers.rpt; rm -f $(PATCH_DIR)/5_patch.odb; exit 1; }
	@grep -E '^(LAYERS|NETS|CELLS)' $(PATCH_DIR)/layers.rpt
	@grep '^TIMING' $(PATCH_DIR)/5_load.log

# FINAL FILES
# The final stage of the main flow writes them from the patched database.
ECO_FINAL_FILES = $(addprefix $(ECO_FLOW_DIR)/final.,odb def v gds png)
$(ECO_FLOW_DIR)/final.sha $(ECO_FINAL_FILES): private FLOW_DIR = $(ECO_FLOW_DIR)

eco-final: $(ECO_FINAL_FILES)

$(ECO_FLOW_DIR)/final.sha: $(PATCH_DIR)/5_patch.odb FORCE
	$(call stamp,$(PATCH_DIR)/5_patch.odb flow/final.tcl flow/stream_gds.py $(SHARED_SCRIPTS),$(PNR_VERSION))

$(ECO_FINAL_FILES) &: $(ECO_FLOW_DIR)/final.sha
	$(call stage_command,flow/final.tcl,$(PATCH_DIR)/5_patch.odb,$(ECO_FLOW_DIR)/final.odb)
	@for file in $(ECO_FINAL_FILES); do test -s $$file || { echo "eco-final: $$file is missing"; exit 1; }; done

# CHECKS
# The committed lists must be what the planner writes from logic.tsv on the rebuilt base.
check-patch-plan: $(BASE_DIR)/checked
	@mkdir -p $(PATCH_DIR)/plan
	python3 scripts/eco_plan.py --logic $(ECO_DIR)/logic.tsv --plan $(BASE_FLOW)/spare_plan.tsv \
		--def $(BASE_FLOW)/final.def --netlist $(BASE_FLOW)/final.v \
		--spares $(PATCH_DIR)/plan/spares.tsv --moves $(PATCH_DIR)/plan/moves.tsv > $(PATCH_DIR)/plan/plan.log
	cmp $(PATCH_DIR)/plan/spares.tsv $(ECO_DIR)/spares.tsv && cmp $(PATCH_DIR)/plan/moves.tsv $(ECO_DIR)/moves.tsv \
		|| { echo "PATCH PLAN FAIL: the committed lists differ from the planner's"; exit 1; }
	@echo "PATCH PLAN PASS: $$(tail -n 1 $(PATCH_DIR)/plan/plan.log)"

# Every register's next state, every memory input and every output of the final netlist
# must equal the change's RTL on 2048 random states, the used spare flops standing for the
# registers that spares.tsv names. This is a simulation of both, not a proof: sign-off's
# equiv and rtl checks prove it.
PATCH_RTL_JSON = $(PATCH_DIR)/rtl.json
PATCH_LIBS = $(foreach vt,$(THRESHOLDS),$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
PATCH_MODELS = $(filter-out %/macro_memory.v,$(MACRO_MODELS)) models/ICGx1_ASAP7_75t_R.v

$(PATCH_RTL_JSON): $(ECO_SOURCE_DIR)/patched
	@mkdir -p $(@D)
	yosys -q -p "read_verilog -sv -lib $(addprefix $(ECO_SOURCE_DIR)/,$(PATCH_MODELS)); read_verilog -sv $(ECO_RTL_FILES); \
		hierarchy -top $(DESIGN_TOP); proc; flatten; memory; opt_clean; techmap; opt_clean; write_json $@"

check-patch-logic: $(PATCH_RTL_JSON) $(ECO_FINAL_FILES)
	python3 scripts/eco_signatures.py --compare --top $(DESIGN_TOP) --netlist $(ECO_FLOW_DIR)/final.v \
		--rtl $(PATCH_RTL_JSON) --liberty $(PATCH_LIBS) --registers $(ECO_DIR)/spares.tsv

# The same comparison of the base netlist with the patch applied in memory must fail when
# the patch leaves out one moved pin: the first row of moves.tsv that is no scan pin.
check-patch-logic-case: $(PATCH_RTL_JSON) $(BASE_DIR)/checked
	@awk -F '\t' '/^#/ || done || $$2 == "SI" || $$2 == "SE" { print; next } { done = 1; print "DROPPED " $$0 > "/dev/stderr" }' \
		$(ECO_DIR)/moves.tsv > $(PATCH_DIR)/moves_dropped.tsv 2> $(PATCH_DIR)/logic_case.log
	@grep -q '^DROPPED ' $(PATCH_DIR)/logic_case.log || { echo "check-patch-logic-case: $(ECO_DIR)/moves.tsv moves no pin but scan pins"; exit 1; }
	@python3 scripts/eco_signatures.py --compare --top $(DESIGN_TOP) --netlist $(BASE_FLOW)/final.v --rtl $(PATCH_RTL_JSON) \
		--liberty $(PATCH_LIBS) --registers $(ECO_DIR)/spares.tsv --spares $(ECO_DIR)/spares.tsv \
		--moves $(PATCH_DIR)/moves_dropped.tsv >> $(PATCH_DIR)/logic_case.log 2>&1; \
	status=$$?; head -n 1 $(PATCH_DIR)/logic_case.log; tail -n 3 $(PATCH_DIR)/logic_case.log; [ $$status -eq 1 ] \
	&& grep -q '^DIFFER ' $(PATCH_DIR)/logic_case.log \
	&& grep -q '^PATCH LOGIC FAIL' $(PATCH_DIR)/logic_case.log \
	|| { echo "check-patch-logic-case: the comparison did not fail on the dropped pin"; exit 1; }

# How much of the patch's new metal lies in the windows that the change's last sign-off run
# sampled for DRC. DRC_COVER_DIRS may name the drc folders of more runs, such as --seed draws.
ECO_SIGNOFF_DIR = $(ECO_BUILD)/signoff
DRC_COVER_DIRS ?= $(ECO_SIGNOFF_DIR)/drc

patch-drc-cover: $(PATCH_DIR)/5_patch.def
	$${PYTHON_EXE:-python3} scripts/patch_drc_cover.py $(BASE_FLOW)/final.def $(PATCH_DIR)/5_patch.def \
		$(PATCH_DIR)/rerouted_nets.txt $(DRC_COVER_DIRS)

# SIGN-OFF
# The change's own configuration, with the same limits and a [frozen] table against the base.
eco-signoff: $(ECO_FINAL_FILES) $(ECO_SOURCE_DIR)/patched
	$(MAKE) --no-print-directory eco-synth macro-views
	tclsh scripts/check_bump_sources.tcl $(ECO_CONFIG) $(BASE_FLOW)/bumps.toml
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) --out $(ECO_SIGNOFF_DIR) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory check-base-case check-patch-plan check-patch-logic check-patch-logic-case

endif
