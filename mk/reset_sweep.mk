# --------------------------------------------------------------
# reset_sweep.mk    Reset falls swept across pclk edges
# --------------------------------------------------------------

# Inputs, which a command line may point at another layout
SWEEP_CORNER         ?= slow
SWEEP_TOP_NETLIST    ?= $(BUILD)/pnr/vesoul_eq/routed.v
SWEEP_BRANCH_NETLIST ?= $(BUILD)/pnr/eq_branch/routed.v
SWEEP_SPEF           ?= $(TIMING_DIR)/vesoul_eq/$(SWEEP_CORNER).spef
SWEEP_BRANCH_SPEF    ?= $(TIMING_DIR)/eq_branch/$(SWEEP_CORNER).spef
SWEEP_SDC            ?= constraints/vesoul_eq.sdc
SWEEP_DIR            ?= $(BUILD)/reset_sweep

# Offsets in steps of 0.1 ns from the pclk edge at the port, and the
# check modes: delays reports violations only, xgen lets them set flops
# to x. The sweep starts 12 ns before the edge because the reset paths
# of a routed top have reached the flops up to 3.7 ns after the pin at
# the slow corner, which a start at -3 ns would miss.
SWEEP_FIRST_STEP ?= -120
SWEEP_LAST_STEP  ?= 10
SWEEP_MODES      ?= delays xgen
SWEEP_TIMEOUT    ?= 1800

# The partitions take no part in the crossings. SWEEP_BRANCHES=stub
# replaces them by a stub whose outputs are 0.
SWEEP_BRANCHES ?= netlist

.PHONY: reset-sweep

sweep_work := $(SWEEP_DIR)/$(SWEEP_CORNER)
sweep_sdf  := $(sweep_work)/vesoul_eq.sdf

# The slow corner is simulated with the late delays, the fast with the
# early ones.
sweep_delay_slow := max
sweep_delay_fast := min

# --------------------------------------------------------------
# Delays
# --------------------------------------------------------------

sweep_sdf_inputs = scripts/reset_sweep.tcl scripts/timing_common.tcl $(SWEEP_SDC) \
    $(SWEEP_TOP_NETLIST) $(SWEEP_BRANCH_NETLIST) $(SWEEP_SPEF) $(SWEEP_BRANCH_SPEF) \
    $(call timing_libs,vesoul_eq,$(SWEEP_CORNER))

sweep_write_sdf = SDC_MODE=func SWEEP_LIBS="$(call timing_libs,vesoul_eq,$(SWEEP_CORNER))" \
    SWEEP_TOP=vesoul_eq SWEEP_TOP_NETLIST=$(SWEEP_TOP_NETLIST) SWEEP_SPEF=$(SWEEP_SPEF) \
    SWEEP_PARTITION=eq_branch SWEEP_BRANCH_NETLIST=$(SWEEP_BRANCH_NETLIST) \
    SWEEP_BRANCH_SPEF=$(SWEEP_BRANCH_SPEF) SWEEP_SDC=$(SWEEP_SDC) SWEEP_SDF=$(sweep_sdf) \
    sta -no_init -exit scripts/reset_sweep.tcl

$(sweep_work)/sdf.sha: FORCE
	@$(call need_files,$(sweep_sdf_inputs))
	$(call stamp,$(sweep_sdf_inputs),$(sweep_write_sdf))

$(sweep_sdf): $(sweep_work)/sdf.sha
	$(call logged,TIMEFORMAT='run time %R s'; time $(sweep_write_sdf),$(sweep_work)/sdf.log)
	grep -h '^reset_sweep.tcl\|^run time' $(sweep_work)/sdf.log

# Both modes run on a copy without the checks of the scan pins, which
# scan_en at 0 leaves unused, and of the synchronizers' first flops.
sweep_run_sdf := $(sweep_work)/vesoul_eq_run.sdf

$(sweep_run_sdf): $(sweep_sdf) scripts/reset_sweep.py
	python3 scripts/reset_sweep.py quiet $< $@

# --------------------------------------------------------------
# Sweeps
# --------------------------------------------------------------

sweep_netlists = $(SWEEP_TOP_NETLIST) $(if $(filter netlist,$(SWEEP_BRANCHES)),$(SWEEP_BRANCH_NETLIST))
sweep_defines  = $(if $(filter stub,$(SWEEP_BRANCHES)),SWEEP_BRANCH_STUB)
sweep_files    = tb/reset_sweep_tb.sv $(sweep_netlists) $(CELL_MODELS) $(SRAM_MODELS)

sweep_delay      = $(sweep_delay_$(SWEEP_CORNER))
sweep_plusargs   = +sweep=$(1) +first_step=$(SWEEP_FIRST_STEP) +last_step=$(SWEEP_LAST_STEP)

# $(call sweep_run,SWEEP,MODE)
sweep_run = $(call sim_timed,reset_sweep_tb,$(sweep_files),$(sweep_defines),$(sweep_run_sdf),reset_sweep_tb.dut,$(sweep_delay), \
    $(sweep_work)/$(1)_$(2)_report.txt,$(if $(filter xgen,$(2)),1),$(call sweep_plusargs,$(1)))

sweep_violations = $(call sim_timed_violations,$(sweep_work)/$(1)_$(2).log,$(sweep_work)/$(1)_$(2)_report.txt, \
    $(sweep_work)/$(1)_$(2)_violations.tsv)

sweep_table = python3 scripts/reset_sweep.py table --sweep $(1) --corner $(SWEEP_CORNER) --mode $(2) \
    --log $(sweep_work)/$(1)_$(2).log --violations $(sweep_work)/$(1)_$(2)_violations.tsv \
    --netlist $(SWEEP_TOP_NETLIST) --branches $(SWEEP_BRANCHES) --out $(sweep_work)/$(1)_$(2).txt

reset-sweep: $(sweep_run_sdf)
	@$(call need_files,$(sweep_files))
	@test -n "$(sweep_delay)" || { echo "SWEEP_CORNER=$(SWEEP_CORNER) is not slow or fast"; exit 1; }
	sha256sum $(sweep_netlists) $(SWEEP_SPEF) | tee $(sweep_work)/inputs.txt
	$(foreach sweep,c1 c4,$(foreach mode,$(SWEEP_MODES),\
	    $(call logged,TIMEFORMAT='run time %R s'; time timeout $(SWEEP_TIMEOUT) $(call sweep_run,$(sweep),$(mode)),$(sweep_work)/$(sweep)_$(mode).log); \
	    grep -h '^run time' $(sweep_work)/$(sweep)_$(mode).log; \
	    $(call sweep_violations,$(sweep),$(mode)); \
	    $(call sweep_table,$(sweep),$(mode));))
	@echo "Tables in $(sweep_work)"
