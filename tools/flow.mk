# VERSIONS
SYNTH_VERSION := $(shell gatesyn --version)
PNR_VERSION := $(shell laypnr --version)

# SYNTHESIS
synth_command = DESIGN_TOP=$(DESIGN_TOP) WINDOW_DEPTH=$(WINDOW_DEPTH) RTL_FILES='$(RTL_FILES)' \
	SDC_FILE=$(abspath $(SDC_FILE)) SYNTH_NETLIST=$(FLOW_DIR)/1_synth.v SYNTH_SDC=$(FLOW_DIR)/1_synth.sdc \
	SYNTH_STAGES=$(FLOW_DIR)/1_synth_stages SYNTH_REPORTS=$(REPORT_DIR)/synth \
	gatesyn tools/synth.tcl > $(LOG_DIR)/1_synth.log 2>&1 || { tail -n 30 $(LOG_DIR)/1_synth.log; exit 1; }

# LAYOUT STAGES
# stage_command SCRIPT,INPUT,OUTPUT
stage_command = FLOW_IN=$(abspath $(2)) FLOW_OUT=$(abspath $(3)) FLOW_DIR=$(abspath $(FLOW_DIR)) \
	SDC_FILE=$(abspath $(SDC_FILE)) \
	laypnr -exit -no_splash -threads $(THREADS) $(1) > $(LOG_DIR)/$(basename $(notdir $(3))).log 2>&1 \
	|| { tail -n 30 $(LOG_DIR)/$(basename $(notdir $(3))).log; exit 1; }

# One session for each mode, so that a name which matches nothing shows in the mode that holds it.
# gate_command MODE
gate_command = GATE_DB=$(abspath $(FLOW_DIR)/5_place.odb) GATE_SDC=$(abspath constraints/$(1).sdc) \
	GATE_MODE=$(1) GATE_REPORT=$(abspath $(REPORT_DIR)/gate_$(1).txt) \
	laypnr -exit -no_splash -threads $(THREADS) scripts/flow_gate.tcl > $(LOG_DIR)/gate_$(1).log 2>&1 \
	|| { tail -n 30 $(LOG_DIR)/gate_$(1).log; exit 1; }

# The floorplan and scan targets are held by a script of the layout owners.
FLOORPLAN_CHECK = scripts/check_floorplan.tcl
floorplan_check_command = FLOW_IN=$(abspath $(FLOW_DIR)/5_place.odb) FLOW_DIR=$(abspath $(FLOW_DIR)) \
	laypnr -exit -no_splash -threads $(THREADS) $(FLOORPLAN_CHECK) > $(LOG_DIR)/check_floorplan.log 2>&1 \
	|| { tail -n 30 $(LOG_DIR)/check_floorplan.log; exit 1; }
final_floorplan_check_command = FLOW_IN=$(abspath $(FLOW_DIR)/final.odb) FLOW_DIR=$(abspath $(FLOW_DIR)) SCAN_CHAINS=required \
	SPARE_USED=$(if $(SPARE_USED),$(abspath $(SPARE_USED))) \
	laypnr -exit -no_splash -threads $(THREADS) $(FLOORPLAN_CHECK) > $(LOG_DIR)/check_floorplan_final.log 2>&1 \
	|| { tail -n 30 $(LOG_DIR)/check_floorplan_final.log; exit 1; }

# EQUIVALENCE
# The reference drops scan_out, which the netlist drives from the chains while the RTL ties it low.
# reference_command [RTL_FILES],[FOLDER]: the project's RTL in EQUIVALENCE_DIR unless given
reference_command = gatesyn ref --threads $(THREADS) --top $(DESIGN_TOP) $(if $(WINDOW_DEPTH),-G WINDOW_DEPTH=$(WINDOW_DEPTH)) \
	$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	--findings $(or $(2),$(EQUIVALENCE_DIR))/in/findings.txt -o $(or $(2),$(EQUIVALENCE_DIR))/in/ref.v $(or $(1),$(RTL_FILES)) \
	> $(LOG_DIR)/$(notdir $(or $(2),$(EQUIVALENCE_DIR)))_reference.log 2>&1 \
	|| { tail -n 30 $(LOG_DIR)/$(notdir $(or $(2),$(EQUIVALENCE_DIR)))_reference.log; exit 1; }

# eqcheck refuses inputs in its working folder and paths through links, so it runs in the
# real folder with everything copied one folder below.
# equivalence_command NETLIST,[FOLDER]
equivalence_command = tclsh tools/eqcheck_job.tcl $(1) $(FLOW_DIR)/1_synth_stages $(or $(2),$(EQUIVALENCE_DIR)) \
	$(DESIGN_TOP) $(THREADS) '$(CELL_LIBS) $(MACRO_LIBS)' \
	&& (cd $(or $(2),$(EQUIVALENCE_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1); \
	status=$$?; tail -n 20 $(or $(2),$(EQUIVALENCE_DIR))/eqcheck.out; exit $$status

# A proof that must fail: the job in FOLDER ended with a verdict, and not an equivalent one.
# equivalence_case_command FOLDER
equivalence_case_command = grep 'Verdict' $(1)/eqcheck.out; ! grep -q 'Verdict: EQUIVALENT' $(1)/eqcheck.out

# HAND-OFF VIEWS
# One session for each view file, so that a timing view sees exactly one corner.
# view_command SCRIPT,LOG,SETTINGS
view_command = @mkdir -p $(VIEW_DIR)/logs; $(3) FLOW_IN=$(abspath $(FLOW_DIR)/final.odb) \
	FLOW_DIR=$(abspath $(VIEW_DIR)) VIEW_DIR=$(abspath $(VIEW_DIR)) \
	laypnr -exit -no_splash -threads $(THREADS) $(1) > $(VIEW_DIR)/logs/$(2).log 2>&1 \
	|| { tail -n 30 $(VIEW_DIR)/logs/$(2).log; exit 1; }

abstract_check_command = @VIEW_LEF=$(VIEW_DIR)/$(DESIGN_TOP).lef VIEW_DEF=$(FLOW_DIR)/final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	openroad -no_init -no_splash -exit scripts/check_abstract.tcl > $(VIEW_DIR)/logs/check_abstract.log 2>&1; \
	status=$$?; grep '^ABSTRACT' $(VIEW_DIR)/logs/check_abstract.log; \
	grep -q '^ABSTRACT PASS' $(VIEW_DIR)/logs/check_abstract.log && exit $$status; \
	tail -n 5 $(VIEW_DIR)/logs/check_abstract.log; exit 1

# The abstract is placed in a top, and a wire is routed from outside the L to every pin.
pin_access_check_command = @mkdir -p $(VIEW_DIR)/pin_access; VIEW_LEF=$(abspath $(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
	ACCESS_DIR=$(abspath $(VIEW_DIR)/pin_access) \
	laypnr -exit -no_splash -threads $(THREADS) scripts/check_pin_access.tcl > $(VIEW_DIR)/logs/check_pin_access.log 2>&1; \
	status=$$?; grep '^PIN ACCESS' $(VIEW_DIR)/logs/check_pin_access.log | head -n 20; \
	grep -q '^PIN ACCESS PASS' $(VIEW_DIR)/logs/check_pin_access.log && exit $$status; \
	tail -n 5 $(VIEW_DIR)/logs/check_pin_access.log | cut -c 1-300; exit 1

timing_view_check_command = @failed=0; for corner in $(VIEW_CORNERS); do \
	if [ $$corner = slow ]; then libraries='$(CELL_LIBS) $(MACRO_LIBS)'; else libraries='$(CELL_LIBS_FAST) $(MACRO_LIBS)'; fi; \
	log=$(VIEW_DIR)/logs/check_timing_$$corner.log; \
	VIEW_CORNER=$$corner VIEW_CELL_LIBS="$$libraries" VIEW_NETLIST=$(VIEW_DIR)/$(DESIGN_TOP).v \
		VIEW_LIB=$(VIEW_DIR)/$(DESIGN_TOP)_$$corner.lib VIEW_SPEF=$(VIEW_DIR)/$(DESIGN_TOP)_$$corner.spef \
		sta -no_init -exit scripts/check_timing_views.tcl > $$log 2>&1; \
	status=$$?; grep '^TIMING VIEWS' $$log; \
	if [ $$status -ne 0 ] || ! grep -q "^TIMING VIEWS PASS $$corner" $$log; then tail -n 5 $$log; failed=1; fi; \
	done; exit $$failed

# SPARE CHECKS ON A BAD INPUT
# The case deletes the first spare NAND2 and moves the data pin of a spare flop in another
# cluster to a functional net, and names both on its CASE lines. The spare list must fail
# on those two and the floorplan check on the flop.
SPARE_CASE_LOG = $(VIEW_DIR)/spare_case/log
SPARE_CASE_FLOORPLAN_LOG = $(VIEW_DIR)/spare_case/floorplan.log
spare_case_command = @mkdir -p $(VIEW_DIR)/spare_case; SPARE_CASE=$(abspath tests/cases/spare_missing.tcl) \
	$(SPARE_CASE_SETTINGS) SPARE_USED= SPARE_DIR=$(abspath $(VIEW_DIR)/spare_case) \
	laypnr -exit -no_splash -threads $(THREADS) scripts/spare_list.tcl > $(SPARE_CASE_LOG) 2>&1; \
	FLOORPLAN_CASE=$(abspath tests/cases/spare_missing.tcl) FLOW_IN=$(abspath $(SPARE_CASE_DB)) \
	FLOW_DIR=$(abspath $(VIEW_DIR)/spare_case) SCAN_CHAINS=required \
	laypnr -exit -no_splash -threads $(THREADS) $(FLOORPLAN_CHECK) > $(SPARE_CASE_FLOORPLAN_LOG) 2>&1; \
	grep -h -E '^(CASE|FAIL|SPARES|FLOORPLAN)' $(SPARE_CASE_LOG) $(SPARE_CASE_FLOORPLAN_LOG); \
	gate=$$(sed -n 's/^CASE gate //p' $(SPARE_CASE_LOG)); flop=$$(sed -n 's/^CASE flop //p' $(SPARE_CASE_LOG)); \
	test -n "$$gate" && test -n "$$flop" \
	&& sed -n 's/^CASE flop //p' $(SPARE_CASE_FLOORPLAN_LOG) | grep -qx "$$flop" \
	&& grep -q "^FAIL plan: .*missing $$gate\b" $(SPARE_CASE_LOG) \
	&& grep -q "^FAIL pins: .*$$flop/D on" $(SPARE_CASE_LOG) \
	&& tail -n 1 $(SPARE_CASE_LOG) | grep -q '^SPARES FAIL' \
	&& grep -q "^FAIL spare_flops: .*$$flop/D" $(SPARE_CASE_FLOORPLAN_LOG) \
	&& ! grep -q '^FAIL scan_' $(SPARE_CASE_FLOORPLAN_LOG)

# SPARE CHECKS WITH LISTS OF USED SPARES
# spare_checks_command NAME,CASE,LIST: the spare list and the final floorplan check with a
# list of used spares, on the final database as edited in memory by CASE
SPARE_USED_CASE_DIR = $(VIEW_DIR)/spare_used_case
spare_checks_command = mkdir -p $(SPARE_USED_CASE_DIR)/$(1); \
	SPARE_CASE=$(2) $(SPARE_CASE_SETTINGS) SPARE_USED=$(abspath $(3)) SPARE_DIR=$(abspath $(SPARE_USED_CASE_DIR)/$(1)) \
	laypnr -exit -no_splash -threads $(THREADS) scripts/spare_list.tcl > $(SPARE_USED_CASE_DIR)/$(1)/list.log 2>&1; \
	FLOORPLAN_CASE=$(2) SPARE_USED=$(abspath $(3)) FLOW_IN=$(abspath $(SPARE_CASE_DB)) \
	FLOW_DIR=$(abspath $(SPARE_USED_CASE_DIR)/$(1)) SCAN_CHAINS=required \
	laypnr -exit -no_splash -threads $(THREADS) $(FLOORPLAN_CHECK) > $(SPARE_USED_CASE_DIR)/$(1)/floorplan.log 2>&1; \
	echo "$(1):"; grep -h -E '^(CASE|FAIL|NOTE|SPARES|FLOORPLAN)' $(SPARE_USED_CASE_DIR)/$(1)/list.log $(SPARE_USED_CASE_DIR)/$(1)/floorplan.log

# The unlisted case wires the spare XOR2 nearest the fetch queue into it. The listed case
# fills the list template with the spares and nets that it finds, wires its NAND2 as listed
# and its NOR2 otherwise, and prints every fault that the list must raise (a spare on its
# ties, a spare flop on its ties, a cell that is no spare and a spare that does not exist).
spare_used_case_command = @$(call spare_checks_command,empty,,tests/cases/spare_used_none.tsv); \
	$(call spare_checks_command,unlisted,$(abspath tests/cases/spare_unlisted.tcl),tests/cases/spare_used_none.tsv); \
	$(call spare_checks_command,listed,$(abspath tests/cases/spare_used.tcl),tests/cases/spare_used.tsv); \
	cd $(SPARE_USED_CASE_DIR) \
	&& tail -n 1 empty/list.log | grep -q '^SPARES PASS' \
	&& tail -n 1 empty/floorplan.log | grep -q '^FLOORPLAN CHECK PASS$$' \
	&& gate=$$(sed -n 's/^CASE gate //p' unlisted/list.log) && net=$$(sed -n 's/^CASE net //p' unlisted/list.log) \
	&& test -n "$$gate" && test -n "$$net" \
	&& tail -n 1 unlisted/list.log | grep -q '^SPARES FAIL' \
	&& grep '^FAIL' unlisted/list.log | grep -q "^FAIL pins: .*$$gate/Y drives spare_case_fix" \
	&& ! grep '^FAIL' unlisted/list.log | grep -qv '^FAIL pins: ' \
	&& grep '^FAIL spare_gates: ' unlisted/floorplan.log | grep -qF "$$gate/A on $$net" \
	&& tail -n 1 unlisted/floorplan.log | grep -q '^FLOORPLAN CHECK FAIL: spare_gates$$' \
	&& wired=$$(sed -n 's/^CASE wired //p' listed/list.log) && flop=$$(sed -n 's/^CASE flop //p' listed/list.log) \
	&& test -n "$$wired" && test -n "$$flop" \
	&& tail -n 1 listed/list.log | grep -q '^SPARES FAIL' \
	&& grep -q '^FAIL used: 6 spares listed as used (spare_used.tsv), 1 wired as listed; ' listed/list.log \
	&& ! grep '^FAIL' listed/list.log | grep -qv '^FAIL used: ' \
	&& ! grep '^FAIL' listed/list.log listed/floorplan.log | grep -qF "$$wired" \
	&& for log in listed/list.log listed/floorplan.log; do \
		sed -n 's/^CASE expect //p' $$log > $$log.expected; \
		test $$(wc -l < $$log.expected) -eq 5 || { echo "$$log: the case did not name its five faults"; exit 1; }; \
		while read -r fault; do \
			grep '^FAIL' $$log | grep -qF "$$fault" || { echo "$$log: no fault '$$fault'"; exit 1; }; \
		done < $$log.expected; \
	done \
	&& tail -n 1 listed/floorplan.log | grep -q '^FLOORPLAN CHECK FAIL: spare_used, scan_flops, scan_chains$$' \
	&& grep -q "^FAIL scan_flops: .*$$flop$$" listed/floorplan.log \
	|| { echo "check-spare-used-case: the checks did not pass and fail as expected, see $(SPARE_USED_CASE_DIR)"; exit 1; }

# SIGN-OFF
SIGNOFF_CONFIG = signoff/$(SIGNOFF_NAME).toml
early_command = signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD_DIR)/signoff_early --early $(FLOW_DIR)/5_place.def
bench_command = signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(BENCH_CHECKS) --out $(BUILD_DIR)/signoff_bench
# The bench alone on each faulty copy that scripts/bench_faults.py wrote; each must fail with
# a BENCH FAIL line in one of its runs' logs.
bench_case_command = @failed=0; for case in $$(grep -v '^\#' $(BENCH_FAULTS) | cut -f1); do \
	dir=$(BENCH_CASE_DIR)/$$case; \
	signoff run $$dir/$(DESIGN_TOP).toml -j $(THREADS) --only bench --out $$dir/signoff > $$dir/signoff.log 2>&1; \
	caught=$$(grep -h '^BENCH FAIL' $$dir/signoff/bench/run.*.log 2>/dev/null | head -n 1 | cut -c1-150); \
	runs=$$(grep -l '^BENCH FAIL' $$dir/signoff/bench/run.*.log 2>/dev/null | wc -l); \
	if grep -q '^FAIL  bench' $$dir/signoff.log && [ -n "$$caught" ]; then \
		echo "CAUGHT $$case in $$runs run(s): $$caught"; \
	elif grep -q '^PASS  bench' $$dir/signoff.log; then \
		echo "MISSED $$case: the bench passed with the fault"; failed=1; \
	else echo "MISSED $$case: no bench verdict with a BENCH FAIL line"; tail -n 5 $$dir/signoff.log; failed=1; fi; \
	done; if [ $$failed = 0 ]; then echo "BENCH CASE PASS: every fault of $(BENCH_FAULTS) caught"; \
	else echo "BENCH CASE FAIL: a fault of $(BENCH_FAULTS) was not caught"; exit 1; fi
# The sign-off checks may run on more cores than the flow, whose results depend on its thread count.
SIGNOFF_THREADS ?= $(THREADS)
signoff_command = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# METAL-ONLY PATCH
# patch_command SCRIPT,LOG,SETTINGS: one stage of the patch, in PATCH_DIR
patch_command = @mkdir -p $(PATCH_DIR); $(3) FLOW_DIR=$(abspath $(PATCH_DIR)) SDC_FILE=$(abspath $(SDC_FILE)) \
	ECO_ROUTE_HOOKS=$(abspath tools/patch_route.tcl) \
	laypnr -exit -no_splash -threads $(THREADS) $(1) > $(PATCH_DIR)/$(2).log 2>&1 \
	|| { tail -n 30 $(PATCH_DIR)/$(2).log; exit 1; }

# TOOLS ON THE PATH
TOOL_COMMANDS = signoff gatesyn laypnr poppy eqcheck openroad verilator

.PHONY: tools-check
tools-check:
	@missing=0; for command in $(TOOL_COMMANDS); do \
		command -v $$command >/dev/null 2>&1 || { echo "missing tool: $$command"; missing=1; }; \
	done; \
	[ -d "$(PLATFORM_DIR)/lib/NLDM" ] || { echo "missing platform: $(PLATFORM_DIR) (FLOW_HOME is '$(FLOW_HOME)')"; missing=1; }; \
	exit $$missing

# WORST PATHS
# The worst path of each group, setup at the slow corner and hold at the fast one, in every
# mode, on the final database with the sign-off run's parasitics (PATHS_SIGNOFF), or on a
# stage's database (PATHS_DB) with the flow's estimate (PATHS_PARASITICS=placement or global_route).
PATHS_SIGNOFF ?= build/signoff/$(SIGNOFF_NAME)
PATHS_DB ?= $(FLOW_DIR)/final.odb
PATHS_PARASITICS ?=
PATHS_DIR ?= $(BUILD_DIR)/paths
paths_command = @mkdir -p $(PATHS_DIR); failed=0; for mode in $(MODES); do for corner in slow fast; do \
	if [ $$corner = slow ]; then spef=SS.spef; else spef=FF.spef; fi; \
	log=$(PATHS_DIR)/$${mode}_$$corner.log; \
	PATHS_DB=$(abspath $(PATHS_DB)) \
	PATHS_SPEF=$(if $(PATHS_PARASITICS),$(PATHS_PARASITICS),$(abspath $(PATHS_SIGNOFF)/parasitics/$$spef)) \
		PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_DIR=$(abspath $(PATHS_DIR)) \
		laypnr -exit -no_splash -threads $(THREADS) scripts/report_paths.tcl > $$log 2>&1 || failed=1; \
	grep '^PATHS' $$log | grep -v '^PATHS DONE' || failed=1; \
	grep -q '^PATHS DONE' $$log || { tail -n 5 $$log; failed=1; }; \
	done; done; exit $$failed

# HOLD CELLS ON THE INPUT PATHS
# input_hold_session FOLDER,BAR,NAMED,[CASE]: one session of the check, logged in FOLDER/input_hold_cells.log
input_hold_session = mkdir -p $(1); HOLD_CELLS_DB=$(abspath $(FLOW_DIR)/final.odb) \
	HOLD_CELLS_SPEF=$(abspath $(PATHS_SIGNOFF)/parasitics/SS.spef) HOLD_CELLS_DIR=$(abspath $(1)) \
	HOLD_CELLS_SETUP_PS=$(2) HOLD_CELLS_NAMED=$(abspath $(3)) HOLD_CELLS_DESIGN=$(SIGNOFF_NAME) HOLD_CELLS_CASE=$(4) \
	laypnr -exit -no_splash -threads $(THREADS) scripts/report_input_hold_cells.tcl > $(1)/input_hold_cells.log 2>&1

# input_hold_cells_command BAR,NAMED
input_hold_cells_command = @$(call input_hold_session,$(PATHS_DIR),$(1),$(2)); \
	status=$$?; grep '^INPUT HOLD CELLS' $(PATHS_DIR)/input_hold_cells.log; \
	grep -q '^INPUT HOLD CELLS PASS' $(PATHS_DIR)/input_hold_cells.log && exit $$status; \
	grep -q '^INPUT HOLD CELLS FAIL' $(PATHS_DIR)/input_hold_cells.log || tail -n 5 $(PATHS_DIR)/input_hold_cells.log; exit 1

# The case must end in a failure that names every expected cell with its slack,
# the named cell over the bar and the missing cell, and no other fault, while
# its named cell under the bar passes.
INPUT_HOLD_CASE_DIR = $(PATHS_DIR)/input_hold_case
input_hold_case_command = @$(call input_hold_session,$(INPUT_HOLD_CASE_DIR),$(INPUT_HOLD_SETUP_PS),$(INPUT_HOLD_NAMED),$(abspath tests/cases/input_hold_bar.tcl)); \
	status=$$?; log=$(INPUT_HOLD_CASE_DIR)/input_hold_cells.log; grep -E '^(CASE|INPUT HOLD CELLS (FAIL|NAMED|PASS))' $$log; \
	named=$$(sed -n 's/^CASE named //p' $$log); over=$$(sed -n 's/^CASE over //p' $$log); \
	unknown=$$(sed -n 's/^CASE unknown //p' $$log); expected=$$(grep -c '^CASE expect ' $$log); \
	[ $$status -eq 1 ] && [ -n "$$named" ] && [ -n "$$over" ] && [ -n "$$unknown" ] && [ $$expected -ge 1 ] \
	&& grep -qF "INPUT HOLD CELLS NAMED: $$named (" $$log \
	&& ! grep '^INPUT HOLD CELLS FAIL: ' $$log | grep -qF "$$named (" \
	&& grep '^INPUT HOLD CELLS FAIL: ' $$log | grep -F "$$over (" | grep -qF 'is named, but has' \
	&& grep -qF "INPUT HOLD CELLS FAIL: $$unknown is named, but is no hold cell" $$log \
	&& tail -n 1 $$log | grep -q "^INPUT HOLD CELLS FAIL: $$((expected + 2)) faults; " \
	&& while read -r cell slack; do \
		grep -F "INPUT HOLD CELLS FAIL: $$cell (" $$log | grep -qF "$$slack ps of setup through it" \
			|| { echo "no failure of $$cell at $$slack ps"; exit 1; }; \
	done < <(sed -n 's/^CASE expect //p' $$log) \
	|| { echo "check-input-hold-case: the check did not fail as expected, see $$log"; exit 1; }

# ROUTED TRACK USE
congestion_command = @mkdir -p $(REPORT_DIR)/congestion; CONGESTION_DB=$(abspath $(FLOW_DIR)/final.odb) \
	CONGESTION_DIR=$(abspath $(REPORT_DIR)/congestion) \
	laypnr -exit -no_splash -threads $(THREADS) scripts/report_congestion.tcl > $(REPORT_DIR)/congestion/log 2>&1; \
	status=$$?; grep -q '^CONGESTION DONE' $(REPORT_DIR)/congestion/log || { tail -n 5 $(REPORT_DIR)/congestion/log; exit 1; }; \
	cat $(REPORT_DIR)/congestion/congestion.txt; exit $$status
