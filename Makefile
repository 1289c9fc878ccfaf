# --------------------------------------------------------------
# Makefile    Build, checks and sign-off of Vesoul-EQ
# --------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS   += --no-builtin-rules

THREADS ?= 4
BUILD   := build

space := $(subst ,, )
comma := ,

.PHONY: all cells synth synth-branch synth-top equiv-branch check-placed-branch \
        audit early-branch early-top bench feed-points signoff signoff-layouts \
        release release-branch release-top ci versions FORCE
all:

# --------------------------------------------------------------
# Kit views
# --------------------------------------------------------------

ifeq ($(PDK_ROOT),)
$(error PDK_ROOT is not set)
endif

KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS     := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

CELL_LIB  := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
TECH_LEF  := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF  := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)

# --------------------------------------------------------------
# Sources
# --------------------------------------------------------------

COMMON_RTL := $(sort $(wildcard rtl/common/*.v))
BRANCH_RTL := $(sort $(wildcard rtl/branch/*.v))
TOP_RTL    := $(sort $(wildcard rtl/top/*.v))
RTL_CONFIG := rtl/eq_config.vh

BRANCH_SOURCES := $(COMMON_RTL) $(BRANCH_RTL)
TOP_SOURCES    := $(COMMON_RTL) $(BRANCH_RTL) $(TOP_RTL)

# Approved cells
# The list is built from the installed library into build/cells. The
# cells that the RTL and the scan insertion name must be on it.
CELLS          := $(BUILD)/cells
APPROVED_CELLS := $(CELLS)/approved_cells.txt
CELL_CDL       := $(KIT)/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl
REQUIRED_CELLS := sg13g2_slgcp_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_2 sg13g2_tiehi sg13g2_tielo

# Later stages
# The layout flow writes the branch after global placement here, and
# the slow timing view of the placed branch, by which the top is timed.
BRANCH_PLACED_DEF     ?= $(BUILD)/pnr/eq_branch/gpl.def
BRANCH_PLACED_NETLIST ?= $(BUILD)/pnr/eq_branch/gpl.v
BRANCH_LIBERTY        ?= $(BUILD)/pnr/eq_branch/views/eq_branch_slow.lib

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

# --------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------

# A stamp holds the hash of a stage's input files and command. It is
# rewritten only when that hash changes, so a stage is redone when
# the content of its inputs changes and never for a date alone.
# $(call stamp,FILES,COMMAND)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' '$(subst ','\'',$(2))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# A tool's log is kept in full and its end is shown when it fails.
# $(call logged,COMMAND,LOG)
logged = { $(1); } > $(2) 2>&1 || { tail -n 40 $(2); echo "failed, see $(2)"; exit 1; }

FORCE:

# --------------------------------------------------------------
# Approved cells
# --------------------------------------------------------------

cell_list = tclsh scripts/cell_list.tcl $(CELLS) -liberty $(CELL_LIB) -cdl $(CELL_CDL) \
    -require $(subst $(space),$(comma),$(REQUIRED_CELLS))

$(CELLS)/inputs.sha: FORCE
	$(call stamp,scripts/cell_list.tcl $(CELL_LIB) $(CELL_CDL),$(cell_list))

$(APPROVED_CELLS): $(CELLS)/inputs.sha
	$(call logged,$(cell_list),$(CELLS)/cell_list.log)

cells: $(APPROVED_CELLS)

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------

# BRANCH_PARAMETERS overrides parameters of the partition's top, for
# size trials into a folder of their own (BRANCH_SYNTH).
BRANCH_SYNTH      ?= $(BUILD)/synth/eq_branch
BRANCH_PARAMETERS ?=
BRANCH_NETLIST := $(BRANCH_SYNTH)/eq_branch.v
TOP_SYNTH      := $(BUILD)/synth/vesoul_eq
TOP_NETLIST    := $(TOP_SYNTH)/vesoul_eq.v

branch_synthesis = $(call synthesize,eq_branch,$(BRANCH_SYNTH),constraints/eq_branch.sdc,$(CELL_LIB) $(SRAM_LIBS),,$(BRANCH_SOURCES),$(BRANCH_PARAMETERS))

# The partition is a black box at the top, timed by its own view once
# the layout has written one.
top_synthesis = $(call synthesize,vesoul_eq,$(TOP_SYNTH),constraints/vesoul_eq.sdc,$(CELL_LIB) $(SRAM_LIBS) $(BRANCH_LIBERTY),eq_branch,$(TOP_SOURCES))

$(BRANCH_SYNTH)/inputs.sha: FORCE $(APPROVED_CELLS)
	$(call stamp,$(BRANCH_SOURCES) $(RTL_CONFIG) constraints/eq_branch.sdc $(SYNTH_SCRIPT) $(APPROVED_CELLS),$(branch_synthesis))

$(BRANCH_NETLIST): $(BRANCH_SYNTH)/inputs.sha
	$(call logged,$(branch_synthesis),$(BRANCH_SYNTH)/synth.log)
	cat $(BRANCH_SYNTH)/counts.txt

$(TOP_SYNTH)/inputs.sha: FORCE $(APPROVED_CELLS) $(BRANCH_LIBERTY)
	$(call stamp,$(TOP_SOURCES) $(RTL_CONFIG) constraints/vesoul_eq.sdc $(SYNTH_SCRIPT) $(APPROVED_CELLS) $(BRANCH_LIBERTY),$(top_synthesis))

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.sha
	$(call logged,$(top_synthesis),$(TOP_SYNTH)/synth.log)
	cat $(TOP_SYNTH)/counts.txt

synth-branch: $(BRANCH_NETLIST)
synth-top:    $(TOP_NETLIST)
synth:        synth-branch synth-top

# --------------------------------------------------------------
# Equivalence check
# --------------------------------------------------------------

# The branch after global placement against its RTL. Scan is stitched
# by then, so scan_out is taken off both designs.
EQUIV_DIR := $(BUILD)/equiv/eq_branch

branch_reference = $(call equiv_reference,eq_branch,$(EQUIV_DIR)/in,$(CELL_LIB) $(SRAM_LIBS),scan_out,$(BRANCH_SOURCES))

$(EQUIV_DIR)/inputs.sha: FORCE $(BRANCH_PLACED_NETLIST) $(BRANCH_NETLIST)
	$(call stamp,$(BRANCH_SOURCES) $(RTL_CONFIG) $(BRANCH_PLACED_NETLIST) $(BRANCH_SYNTH)/stages/ladder.txt $(EQUIV_TEMPLATE) scripts/remove_ports.tcl,$(branch_reference))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha
	rm -rf $(EQUIV_DIR)/in $@
	mkdir -p $(EQUIV_DIR)/in
	$(call logged,$(branch_reference),$(EQUIV_DIR)/reference.log)
	tclsh scripts/remove_ports.tcl $(BRANCH_PLACED_NETLIST) $(EQUIV_DIR)/in/net.v eq_branch scan_out
	cp -r $(BRANCH_SYNTH)/stages $(EQUIV_DIR)/in/stages
	$(call equiv_job,$(EQUIV_TEMPLATE),$(EQUIV_DIR)/job.yaml,$(CELL_LIB) $(SRAM_LIBS))
	$(call logged,$(call equiv_run,$(EQUIV_DIR)),$(EQUIV_DIR)/run.log)
	tail -n 1 $(EQUIV_DIR)/run.log | tee $@

equiv-branch: $(EQUIV_DIR)/passed

# The placed branch and its views come from the layout flow.
$(BRANCH_PLACED_DEF) $(BRANCH_PLACED_NETLIST) &: $(BRANCH_NETLIST)
	$(MAKE) --no-print-directory pnr-branch-gpl

$(BRANCH_LIBERTY): $(BRANCH_NETLIST)
	$(MAKE) --no-print-directory pnr-branch-place
	$(MAKE) --no-print-directory pnr-branch-abstract

# --------------------------------------------------------------
# Placed-design check
# --------------------------------------------------------------

# The placed branch has every endpoint constrained, every constraint
# matched, its macros legal and every supply pin connected.
CHECK_DIR := $(BUILD)/check/eq_branch

check_placed = CHECK_DEF=$(BRANCH_PLACED_DEF) CHECK_SDC=constraints/eq_branch.sdc \
    CHECK_LEF="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" CHECK_LIB="$(CELL_LIB) $(SRAM_LIBS)" \
    SDC_MODE=$(1) CHECK_REPORT=$(CHECK_DIR)/$(1).txt openroad -no_init -exit scripts/check_placed.tcl

check-placed-branch: $(BRANCH_PLACED_DEF)
	mkdir -p $(CHECK_DIR)
	$(call logged,$(call check_placed,func),$(CHECK_DIR)/func.log)
	$(call logged,$(call check_placed,shift),$(CHECK_DIR)/shift.log)
	cat $(CHECK_DIR)/func.txt $(CHECK_DIR)/shift.txt

# --------------------------------------------------------------
# Cell audit
# --------------------------------------------------------------

# Every instance of the netlists is on the approved list, but for the
# SRAM macros and, at the top, the partitions.
audit: $(APPROVED_CELLS) $(BRANCH_NETLIST) $(TOP_NETLIST) $(BRANCH_PLACED_NETLIST)
	tclsh scripts/cell_audit.tcl -approved $(APPROVED_CELLS) -allow 'RM_IHPSG13_*,eq_branch' \
	    $(BRANCH_NETLIST) $(TOP_NETLIST) $(BRANCH_PLACED_NETLIST)

# --------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------

SIGNOFF      := signoff
SIGNOFF_JOBS ?= $(THREADS)

# The testbench with its mutants and coverage, at both levels, each run in a folder
# of its own.
bench_checks := lock,design,bench,mutants,coverage

# Both levels run before a failure of either is reported.
bench:
	status=0; \
	$(SIGNOFF) run signoff/vesoul_eq.toml --only $(bench_checks) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/vesoul_eq.bench || status=1; \
	$(SIGNOFF) run signoff/eq_branch.toml --only $(bench_checks) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/eq_branch.bench || status=1; \
	exit $$status

# Cases of the counter clear and the reset crossings, written by the
# model. They are committed, and a copy made here must equal them.
MODEL_CASES := counter_clear:model/clear_cases.py reset_crossing:model/reset_cases.py

.PHONY: model-cases
model-cases:
	@for entry in $(MODEL_CASES); do \
	    name=$${entry%%:*}; script=$${entry#*:}; out=$(BUILD)/model_cases/$$name; \
	    rm -rf $$out; mkdir -p $(BUILD)/model_cases; \
	    python3 $$script --out $$out > $$out.log 2>&1 || { tail -n 20 $$out.log; exit 1; }; \
	    diff -r $$out tests/cases/$$name > $$out.diff \
	        || { head -n 20 $$out.diff; echo "model-cases: $$script differs from tests/cases/$$name"; exit 1; }; \
	    echo "model-cases: tests/cases/$$name equals the output of $$script"; \
	done

# Feed points of the top's IR analysis, from its routed layout. The
# file is committed and named by the top's configuration.
FEED_FILE := signoff/vesoul_eq.feed.toml

feed-points:
	@mkdir -p $(dir $(FEED_FILE))
	FEED_LEFS="$(TOP_LEFS)" FEED_DEF=$(PNR_DIR)/vesoul_eq/routed.def FEED_PITCH=200 \
	FEED_OUT=$(FEED_FILE) openroad -no_init -exit scripts/feed_points.tcl

early-branch: $(BRANCH_PLACED_DEF)
	$(SIGNOFF) run signoff/eq_branch.toml --early $(BRANCH_PLACED_DEF) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/eq_branch.early

early-top: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/vesoul_eq.toml --early $(TOP_NETLIST) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/vesoul_eq.early

# --------------------------------------------------------------
# Whole sign-off
# --------------------------------------------------------------

# Both levels are rebuilt to GDS, the partition's views written, and
# the feed points of the top compared with the committed ones. The ECO
# stage then runs with no patches on the routed top and must give it
# back unchanged. The partition's sign-off runs first, because the top's
# checks that its partition has passed, and the top's after it with all
# the jobs, since a top sign-off alone takes over 20 GB. The project's own
# checks then run on the layouts, the hand-off views are written and
# checked, the resets are swept across pclk edges at both corners, and
# the gating and power reports are written. Every step is timed, and
# every step runs before a failure is reported.
OWN_CHECKS := scan-shift reset-x flat-timing sram-hold clock-report reset-paths layout-checks \
              reset-crossings formal-crossing
LATE_STEPS := views check-views reset-sweeps power-corners gating-report power-breakdown

# $(call timed,COMMAND,NAME)
timed = start=$$(date +%s); $(1) || { echo "signoff: $(2) failed"; status=1; }; \
    echo "signoff: $(2) took $$(( $$(date +%s) - start )) s"

signoff-layouts:
	$(MAKE) --no-print-directory pnr-branch-views
	$(MAKE) --no-print-directory pnr-top-final
	$(MAKE) --no-print-directory feed-points FEED_FILE=$(BUILD)/signoff/vesoul_eq.feed.toml
	cmp $(BUILD)/signoff/vesoul_eq.feed.toml $(FEED_FILE) \
	    || { echo "the routed top's feed points differ from $(FEED_FILE): run make feed-points"; exit 1; }

# $(call signoff_level,NAME,FLAGS,SUFFIX)
signoff_level = $(SIGNOFF) run signoff/$(1).toml $(2) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(1)$(3) \
    > $(BUILD)/signoff/$(1)$(3).log 2>&1; code=$$?; \
    grep -E '^(PASS|FAIL|OPEN|SKIP|SIGNOFF)' $(BUILD)/signoff/$(1)$(3).log || tail -5 $(BUILD)/signoff/$(1)$(3).log; \
    exit $$code

signoff: signoff-layouts
	@status=0; mkdir -p $(BUILD)/signoff; \
	for step in eco-empty model-cases; do \
	    $(call timed,$(MAKE) --no-print-directory $$step,$$step); \
	done; \
	$(call timed,($(call signoff_level,eq_branch,,)),eq_branch); \
	$(call timed,($(call signoff_level,vesoul_eq,,)),vesoul_eq); \
	for check in $(OWN_CHECKS) $(LATE_STEPS); do \
	    $(call timed,$(MAKE) --no-print-directory $$check,$$check); \
	done; \
	exit $$status

# Resets swept across pclk edges in a timed simulation of the routed
# top, at both corners, on the timing checks' parasitics.
# A point passes when its outcome is clean or consistent, and fails when
# it is mixed, inconsistent or unknown.
SWEEP_TABLES ?= $(foreach corner,slow fast,$(foreach table,c1_delays c1_xgen c4_delays c4_xgen,$(BUILD)/reset_sweep/$(corner)/$(table).txt))

.PHONY: reset-sweeps reset-sweep-verdict
reset-sweeps:
	$(MAKE) --no-print-directory timing-parasitics
	for corner in slow fast; do \
	    $(MAKE) --no-print-directory reset-sweep SWEEP_CORNER=$$corner || exit 1; \
	done
	$(MAKE) --no-print-directory reset-sweep-verdict

reset-sweep-verdict:
	@status=0; \
	for table in $(SWEEP_TABLES); do \
	    test -s $$table || { echo "reset-sweeps: $$table is missing"; status=1; continue; }; \
	    total=$$(awk '$$1 ~ /^(clean-launch|clean-no-launch|mixed|consistent|inconsistent|X)$$/ && NF >= 2 {n += $$2} END {print n + 0}' $$table); \
	    bad=$$(awk '$$1 ~ /^(mixed|inconsistent|X)$$/ && NF >= 2 {n += $$2} END {print n + 0}' $$table); \
	    [ "$$total" -gt 0 ] || { echo "reset-sweeps: no outcome counts in $$table"; status=1; continue; }; \
	    echo "reset-sweeps: $$table: $$bad of $$total points mixed, inconsistent or unknown"; \
	    [ "$$bad" -eq 0 ] || status=1; \
	done; \
	exit $$status

# --------------------------------------------------------------
# Release
# --------------------------------------------------------------

# The whole sign-off, then each level again under the release bars in
# a folder of its own. Each step is timed, and every step runs before a
# failure is reported.
RELEASE_STEPS := signoff release-branch release-top

release:
	@status=0; \
	for step in $(RELEASE_STEPS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step || { echo "release: $$step failed"; status=1; }; \
	    echo "release: $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status

release-branch:
	@$(call signoff_level,eq_branch,--release,.release)

release-top:
	@$(call signoff_level,vesoul_eq,--release,.release)

# --------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------

# One step at a time, each timed, with the short ones first and the
# mutants last. The proofs of the crossing run in the whole sign-off, so
# that CI stays under 20 minutes.
CI_STEPS := synth pnr-branch-gpl check-placed-branch pnr-branch-check audit \
            reset-crossings-cases model-cases gating-report-cases equiv-branch early-branch early-top bench

ci: versions
	@for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step || exit 1; \
	    echo "ci: $$step took $$(( $$(date +%s) - start )) s"; \
	done

versions:
	@$(tool_versions)

all: synth equiv-branch audit
