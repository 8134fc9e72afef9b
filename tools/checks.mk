# PROJECT CHECKS
# Each check reads the flow's files as they stand and never builds them, so that
# it can run beside a flow in another folder. A missing input fails the check.
CHECKS_DIR = $(BUILD_DIR)/checks
CHECK_THREADS = 4
SIM_TIMEOUT = 900
PNR_CHECK = laypnr -exit -no_splash -threads $(CHECK_THREADS)

# The kit ships cell models of the RVT flavour only. The LVT and SLVT models are
# renamed copies, made at run time outside the repository.
CELL_MODEL_SOURCE = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_DIR ?= /tmp/mccall_ifu_cell_models
MACRO_MODELS = models/macro_memory.v $(foreach macro,$(MACROS),models/$(macro).v)

# first_file FILES: the first of FILES that exists
first_file = $(firstword $(wildcard $(1)))

.PHONY: reset-sim reset-sim-rtl reset-sim-synth reset-sim-final reset-sim-netlist scan-sim check-slvt \
	check-ir-mbist check-clocks cell-models

cell-models:
	@mkdir -p $(CELL_MODEL_DIR)
	@set -e; for file in $(CELL_MODEL_SOURCE)/asap7sc7p5t_*_RVT_TT_*.v; do \
		name=$$(basename $$file); cp $$file $(CELL_MODEL_DIR)/$$name; \
		for flavour in L SL; do \
			sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file > $(CELL_MODEL_DIR)/$${name/RVT/$${flavour}VT}; \
		done; \
	done
	@cp $(CELL_MODEL_SOURCE)/empty.v $(CELL_MODEL_DIR)/empty.v

# RESET SIMULATION
# sim_result LOG,PREFIX: the log's verdict line, and a failure without a PASS line
sim_result = grep -E '^($(2) (PASS|FAIL)|UNKNOWN|CHAIN .* FAIL|PHASE|OUTPUT|TRAFFIC in all)' $(1); \
	grep -q '^$(2) PASS' $(1) || { echo "$(2) FAIL: no PASS line in $(1)"; exit 1; }

reset-sim: reset-sim-rtl reset-sim-synth reset-sim-final

reset-sim-rtl:
	@mkdir -p $(CHECKS_DIR)/reset_sim
	@echo "reset-sim on the RTL"
	@timeout $(SIM_TIMEOUT) poppy sim --timescale 1ns/1ps -D IFU_TOP=$(DESIGN_TOP) $(RTL_FILES) models/ICGx1_ASAP7_75t_R.v $(MACRO_MODELS) \
		tests/reset_sim_tb.sv --top reset_sim_tb --threads $(CHECK_THREADS) > $(CHECKS_DIR)/reset_sim/rtl.log 2>&1; \
		$(call sim_result,$(CHECKS_DIR)/reset_sim/rtl.log,RESET SIM)

reset-sim-synth:
	@$(MAKE) --no-print-directory reset-sim-netlist NETLIST=$(FLOW_DIR)/1_synth.v RESET_SIM_NAME=synth

reset-sim-final:
	@$(MAKE) --no-print-directory reset-sim-netlist NETLIST=$(FLOW_DIR)/final.v RESET_SIM_NAME=final

reset-sim-netlist: cell-models
	@mkdir -p $(CHECKS_DIR)/reset_sim
	@test -f "$(NETLIST)" || { echo "RESET SIM FAIL: netlist '$(NETLIST)' does not exist"; exit 1; }
	@echo "reset-sim on $(NETLIST)"
	@timeout $(SIM_TIMEOUT) poppy sim -nospecify -D IFU_TOP=$(DESIGN_TOP) $(CELL_MODEL_DIR)/*.v $(MACRO_MODELS) $(NETLIST) \
		tests/reset_sim_tb.sv --top reset_sim_tb --threads $(CHECK_THREADS) \
		> $(CHECKS_DIR)/reset_sim/$(RESET_SIM_NAME).log 2>&1; \
		$(call sim_result,$(CHECKS_DIR)/reset_sim/$(RESET_SIM_NAME).log,RESET SIM)

# SCAN SHIFT SIMULATION
SCAN_NETLIST ?= $(call first_file,$(FLOW_DIR)/final.v $(FLOW_DIR)/6_stitch.v)
# The scan description is a hand-off view, which make views writes from the final database.
SCAN_DESCRIPTION ?= $(VIEW_DIR)/$(DESIGN_TOP)_scan.json

scan-sim: cell-models
	@mkdir -p $(CHECKS_DIR)/scan_sim
	@test -n "$(SCAN_NETLIST)" || { echo "SCAN SIM FAIL: no stitched netlist in $(FLOW_DIR)"; exit 1; }
	@echo "scan-sim on $(SCAN_NETLIST) with $(SCAN_DESCRIPTION)"
	@tclsh scripts/scan_plusargs.tcl $(SCAN_DESCRIPTION) $(CHECKS_DIR)/scan_sim/plusargs.f
	@timeout $(SIM_TIMEOUT) poppy sim -nospecify -D IFU_TOP=$(DESIGN_TOP) $(CELL_MODEL_DIR)/*.v $(MACRO_MODELS) $(SCAN_NETLIST) \
		tests/scan_sim_tb.sv --top scan_sim_tb --threads $(CHECK_THREADS) -f $(CHECKS_DIR)/scan_sim/plusargs.f \
		> $(CHECKS_DIR)/scan_sim/scan_sim.log 2>&1; \
		$(call sim_result,$(CHECKS_DIR)/scan_sim/scan_sim.log,SCAN SIM)

# SLVT SHARE
SLVT_NETLIST ?= $(call first_file,$(FLOW_DIR)/final.v $(FLOW_DIR)/6_stitch.v $(FLOW_DIR)/5_place.v $(FLOW_DIR)/1_synth.v)
SLVT_LIMIT_PCT = 28

check-slvt:
	@test -n "$(SLVT_NETLIST)" || { echo "SLVT FAIL: no netlist in $(FLOW_DIR)"; exit 1; }
	@tclsh scripts/check_slvt.tcl $(SLVT_NETLIST) $(SLVT_LIMIT_PCT)

# STATIC IR UNDER MBIST
IR_DB ?= $(call first_file,$(FLOW_DIR)/final.odb $(FLOW_DIR)/9_eco.odb $(FLOW_DIR)/8_route.odb $(FLOW_DIR)/7_cts.odb $(FLOW_DIR)/5_place.odb)
IR_BUMPS ?= $(FLOW_DIR)/bumps.tcl

check-ir-mbist:
	@mkdir -p $(CHECKS_DIR)/ir_mbist
	@test -n "$(IR_DB)" || { echo "IR MBIST FAIL: no placed database in $(FLOW_DIR)"; exit 1; }
	@CHECK_DB=$(IR_DB) CHECK_BUMPS=$(IR_BUMPS) CHECK_DIR=$(CHECKS_DIR)/ir_mbist FLOW_DIR=$(CHECKS_DIR)/ir_mbist \
		timeout $(SIM_TIMEOUT) $(PNR_CHECK) scripts/check_ir_mbist.tcl > $(CHECKS_DIR)/ir_mbist/check.log 2>&1; \
		status=$$?; grep '^IR MBIST' $(CHECKS_DIR)/ir_mbist/check.log; \
		grep -q '^IR MBIST PASS' $(CHECKS_DIR)/ir_mbist/check.log || { tail -n 5 $(CHECKS_DIR)/ir_mbist/check.log; exit 1; }; \
		exit $$status

# CLOCK TREES
# One session for each corner, since a session with both loaded mixes their latencies.
CLOCKS_DB ?= $(call first_file,$(FLOW_DIR)/final.odb $(FLOW_DIR)/9_eco.odb $(FLOW_DIR)/8_route.odb $(FLOW_DIR)/7_cts.odb)

check-clocks:
	@mkdir -p $(CHECKS_DIR)/clocks
	@test -n "$(CLOCKS_DB)" || { echo "CLOCKS FAIL: no database with a clock tree in $(FLOW_DIR)"; exit 1; }
	@set -o pipefail; for corner in slow fast; do \
		CHECK_DB=$(CLOCKS_DB) CHECK_CORNER=$$corner CHECK_DIR=$(CHECKS_DIR)/clocks FLOW_DIR=$(CHECKS_DIR)/clocks \
			timeout $(SIM_TIMEOUT) $(PNR_CHECK) scripts/check_clocks.tcl > $(CHECKS_DIR)/clocks/$$corner.log 2>&1; \
		status=$$?; grep '^CLOCKS' $(CHECKS_DIR)/clocks/$$corner.log; \
		grep -q '^CLOCKS PASS' $(CHECKS_DIR)/clocks/$$corner.log || { tail -n 5 $(CHECKS_DIR)/clocks/$$corner.log; exit 1; }; \
		[ $$status -eq 0 ] || exit $$status; \
	done

# WORKLOAD POWER BREAKDOWN
power_breakdown_command = @mkdir -p $(CHECKS_DIR)/power; \
	POWER_SIGNOFF=$(POWER_SIGNOFF) POWER_DB=$(POWER_DB) POWER_REPORT=$(CHECKS_DIR)/power/breakdown.txt \
	timeout $(SIM_TIMEOUT) $(PNR_CHECK) scripts/power_breakdown.tcl > $(CHECKS_DIR)/power/breakdown.log 2>&1; \
	status=$$?; grep '^POWER BREAKDOWN' $(CHECKS_DIR)/power/breakdown.log || tail -n 5 $(CHECKS_DIR)/power/breakdown.log; \
	grep -q '^POWER BREAKDOWN [0-9]' $(CHECKS_DIR)/power/breakdown.log || exit 1; \
	exit $$status

# CLOCK GATE ACTIVITY
# Open rate of every clock gate over the workload's measured window, on the RTL.
# The window is the bench's own (FIGURE workload_start_ns and workload_end_ns),
# and the summary fails when the run measured another.
GATE_WINDOW_NS = 1681 4459
BENCH_FILES = $(addprefix tb/,ifu_ref_model.sv ifu_programs.sv ifu_cluster_model.sv mccall_ifu_tb.sv)

.PHONY: gate-activity
gate-activity:
	@mkdir -p $(CHECKS_DIR)/gate_activity
	@timeout $(SIM_TIMEOUT) poppy sim --timescale 1ns/1ps $(RTL_FILES) models/ICGx1_ASAP7_75t_R.v $(MACRO_MODELS) \
		-I tb $(BENCH_FILES) tests/gate_activity.sv --top mccall_ifu_tb --threads $(CHECK_THREADS) +test=workload \
		+gate_from_ns=$(word 1,$(GATE_WINDOW_NS)) +gate_to_ns=$(word 2,$(GATE_WINDOW_NS)) \
		> $(CHECKS_DIR)/gate_activity/workload.log 2>&1 || { tail -n 20 $(CHECKS_DIR)/gate_activity/workload.log; exit 1; }
	@tclsh scripts/gate_activity.tcl $(CHECKS_DIR)/gate_activity/workload.log $(GATE_WINDOW_NS) | tee $(CHECKS_DIR)/gate_activity/summary.txt
	@grep -q '^GATE ACTIVITY DONE' $(CHECKS_DIR)/gate_activity/summary.txt
