# --------------------------------------------------------------
# sim_checks.mk    Scan shift and reset simulations
# --------------------------------------------------------------

SIM_DIR ?= $(BUILD)/sim

# Inputs, which a command line may point at copies
SCAN_BRANCH_NETLIST ?= $(BUILD)/pnr/eq_branch/routed.v
SCAN_TOP_NETLIST    ?= $(BUILD)/pnr/vesoul_eq/routed.v
RESET_X_RTL         ?= rtl

scan_table = $(BUILD)/pnr/$(1)/results/ihp-sg13g2/$(1)/base/scan_chains.txt
SCAN_BRANCH_TABLES ?= $(if $(wildcard $(call scan_table,eq_branch)),eq_branch=$(call scan_table,eq_branch))
SCAN_TOP_TABLES    ?= $(SCAN_BRANCH_TABLES) \
    $(if $(wildcard $(call scan_table,vesoul_eq)),vesoul_eq=$(call scan_table,vesoul_eq))

CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v) \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: scan-shift scan-shift-branch scan-shift-top \
        reset-x reset-x-branch reset-x-top reset-x-routed

# A run passes only on exit status 0 and its own pass line, so that a
# run that stops early fails too.
# $(call sim_check,COMMAND,LOG,PASS_LINE)
sim_check = $(call logged,TIMEFORMAT='run time %R s'; time $(1),$(2)); \
    grep -q '$(3)' $(2) || { tail -n 20 $(2); echo "no '$(3)' in $(2)"; exit 1; }; \
    grep -h '$(3)\|run time' $(2)

# $(call need_files,FILES)
need_files = for file in $(1); do test -f $$file || { echo "$@: $$file is missing"; exit 1; }; done

# --------------------------------------------------------------
# Scan shift
# --------------------------------------------------------------

# Reset-stage flops, which each pattern parks a 0 in: the partition's
# own stage, and at the top the synchronizers and stages of eq_reset.
BRANCH_RESET_FLOPS := ^reset_stage(\$$|$$)
TOP_RESET_FLOPS    := ^u_reset\.(u_eq_rst_sync|u_pclk_rst_sync|u_pclk_eq_rst_sync)\.stage[12](\$$|$$)|^u_reset\.(top_stage[12]|branch_stage\[[0-3]\])(\$$|$$)|^u_branch[0-3]\.reset_stage(\$$|$$)

scan-shift-branch: SCAN_TOP       := eq_branch
scan-shift-branch: SCAN_NETLISTS  := $(SCAN_BRANCH_NETLIST)
scan-shift-branch: SCAN_TABLES    := $(SCAN_BRANCH_TABLES)
scan-shift-branch: SCAN_RESETS    := $(BRANCH_RESET_FLOPS)
scan-shift-branch: SCAN_RESET_SUM := 1
scan-shift-branch: SCAN_DEFINES   := SCAN_BRANCH

scan-shift-top: SCAN_TOP       := vesoul_eq
scan-shift-top: SCAN_NETLISTS  := $(SCAN_TOP_NETLIST) $(SCAN_BRANCH_NETLIST)
scan-shift-top: SCAN_TABLES    := $(SCAN_TOP_TABLES)
scan-shift-top: SCAN_RESETS    := $(TOP_RESET_FLOPS)
scan-shift-top: SCAN_RESET_SUM := 16
scan-shift-top: SCAN_DEFINES   :=

scan_work  = $(SIM_DIR)/scan/$(SCAN_TOP)
scan_trace = python3 scripts/scan_patterns.py --top $(SCAN_TOP) --netlist $(SCAN_NETLISTS) \
    --cells $(CELL_MODELS) $(SRAM_MODELS) --out $(scan_work) \
    $(if $(strip $(SCAN_TABLES)),--table $(SCAN_TABLES)) \
    --reset-flops '$(SCAN_RESETS)' --reset-count $(SCAN_RESET_SUM)
scan_run   = $(call sim_netlist,scan_shift_tb,tb/scan_shift_tb.sv $(SCAN_NETLISTS) $(CELL_MODELS) $(SRAM_MODELS),$(SCAN_DEFINES),+scan_dir=$(scan_work) +scan_pattern=$(1))

scan-shift-branch scan-shift-top:
	@$(call need_files,$(SCAN_NETLISTS) $(CELL_MODELS) $(SRAM_MODELS))
	rm -rf $(scan_work)
	mkdir -p $(scan_work)
	ls -l --time-style=+%F.%T $(SCAN_NETLISTS) | tee $(scan_work)/inputs.txt
	$(call logged,$(scan_trace),$(scan_work)/trace.log)
	cat $(scan_work)/chains.txt
	$(call sim_check,$(call scan_run,0011),$(scan_work)/0011.log,^scan: 0011 pattern passed)
	$(call sim_check,$(call scan_run,reset),$(scan_work)/reset.log,^scan: reset pattern passed)

scan-shift: scan-shift-branch scan-shift-top

# --------------------------------------------------------------
# Reset to known control outputs
# --------------------------------------------------------------

RESET_X_BRANCH_RTL = $(sort $(wildcard $(RESET_X_RTL)/common/*.v)) $(sort $(wildcard $(RESET_X_RTL)/branch/*.v))
RESET_X_TOP_RTL    = $(RESET_X_BRANCH_RTL) $(sort $(wildcard $(RESET_X_RTL)/top/*.v))
RESET_X_MODELS     = $(CELL_MODELS) $(SRAM_MODELS)

reset_x_rtl    = $(call sim_rtl,reset_x_tb,tb/reset_x_tb.sv $(1) $(RESET_X_MODELS),$(RESET_X_RTL),$(2))
reset_x_routed = $(call sim_netlist,reset_x_tb,tb/reset_x_tb.sv $(1) $(RESET_X_MODELS),$(2))

reset-x-branch:
	@$(call need_files,$(RESET_X_RTL)/branch/eq_branch.v $(RESET_X_RTL)/eq_config.vh $(RESET_X_MODELS))
	mkdir -p $(SIM_DIR)/reset_x
	$(call sim_check,$(call reset_x_rtl,$(RESET_X_BRANCH_RTL),RESET_X_BRANCH),$(SIM_DIR)/reset_x/branch_rtl.log,^reset_x: passed)

reset-x-top:
	@$(call need_files,$(RESET_X_RTL)/top/vesoul_eq.v $(RESET_X_RTL)/eq_config.vh $(RESET_X_MODELS))
	mkdir -p $(SIM_DIR)/reset_x
	$(call sim_check,$(call reset_x_rtl,$(RESET_X_TOP_RTL)),$(SIM_DIR)/reset_x/top_rtl.log,^reset_x: passed)

reset-x-routed:
	@$(call need_files,$(SCAN_BRANCH_NETLIST) $(SCAN_TOP_NETLIST) $(RESET_X_MODELS))
	mkdir -p $(SIM_DIR)/reset_x
	ls -l --time-style=+%F.%T $(SCAN_TOP_NETLIST) $(SCAN_BRANCH_NETLIST) | tee $(SIM_DIR)/reset_x/inputs.txt
	$(call sim_check,$(call reset_x_routed,$(SCAN_BRANCH_NETLIST),RESET_X_BRANCH),$(SIM_DIR)/reset_x/branch_routed.log,^reset_x: passed)
	$(call sim_check,$(call reset_x_routed,$(SCAN_TOP_NETLIST) $(SCAN_BRANCH_NETLIST)),$(SIM_DIR)/reset_x/top_routed.log,^reset_x: passed)

reset-x: reset-x-branch reset-x-top reset-x-routed

# --------------------------------------------------------------
# Review testbench
# --------------------------------------------------------------

# One run of the review testbench, for example make review-slope_gap
review-%:
	@mkdir -p $(SIM_DIR)/review
	@$(call sim_check,$(call sim_rtl,vesoul_eq_review_tb,$(TOP_SOURCES) $(CELL_MODELS) $(SRAM_MODELS) tb/vesoul_eq_review_tb.sv,rtl,,+test=$*),$(SIM_DIR)/review/$*.log,^BENCH PASS)

# --------------------------------------------------------------
# Main testbench, one case
# --------------------------------------------------------------

# One case of the main testbench on the RTL, for example
# make case-stream_burst
case-%:
	@mkdir -p $(SIM_DIR)/case
	@$(call sim_check,$(call sim_rtl,vesoul_eq_tb,$(TOP_SOURCES) $(CELL_MODELS) $(SRAM_MODELS) tb/vesoul_eq_tb.sv,rtl,,+case=$*),$(SIM_DIR)/case/$*.log,^BENCH PASS)

# One run of the main testbench on the RTL, for example make test-workload
test-%:
	@mkdir -p $(SIM_DIR)/test
	@$(call sim_check,$(call sim_rtl,vesoul_eq_tb,$(TOP_SOURCES) $(CELL_MODELS) $(SRAM_MODELS) tb/vesoul_eq_tb.sv,rtl,,+test=$*),$(SIM_DIR)/test/$*.log,^BENCH PASS)
