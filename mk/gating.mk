# --------------------------------------------------------------
# gating.mk    Clock gating and power reports of the routed levels
# --------------------------------------------------------------

GATING_DIR   ?= $(BUILD)/gating
GATING_CASES := tests/cases/gating_report

# Inputs, which a command line may point at copies
GATING_BRANCH_NETLIST  ?= $(BUILD)/pnr/eq_branch/routed.v
GATING_BRANCH_ACTIVITY ?= $(BUILD)/signoff/eq_branch/activity/activity.tcl
GATING_BRANCH_POWER    ?= $(BUILD)/signoff/eq_branch/power/instances.tsv
GATING_TOP_NETLIST     ?= $(BUILD)/pnr/vesoul_eq/routed.v
GATING_TOP_ACTIVITY    ?= $(BUILD)/signoff/vesoul_eq/activity/activity.tcl
GATING_TOP_POWER       ?= $(BUILD)/signoff/vesoul_eq/power/instances.tsv
GATING_LIMITS          ?= constraints/gate_duty.toml

.PHONY: gating-report gating-report-branch gating-report-top \
        power-breakdown power-breakdown-branch power-breakdown-top gating-report-cases

gating-report-branch power-breakdown-branch: GATING_LEVEL     := eq_branch
gating-report-branch power-breakdown-branch: GATING_NETLIST   := $(GATING_BRANCH_NETLIST)
gating-report-branch power-breakdown-branch: GATING_ACTIVITY  := $(GATING_BRANCH_ACTIVITY)
gating-report-branch power-breakdown-branch: GATING_POWER     := $(GATING_BRANCH_POWER)
gating-report-branch power-breakdown-branch: GATING_PARTITION :=

# The partitions' timing views carry no power, so the top counts each
# copy at the partition's own total.
gating-report-top power-breakdown-top: GATING_LEVEL     := vesoul_eq
gating-report-top power-breakdown-top: GATING_NETLIST   := $(GATING_TOP_NETLIST)
gating-report-top power-breakdown-top: GATING_ACTIVITY  := $(GATING_TOP_ACTIVITY)
gating-report-top power-breakdown-top: GATING_POWER     := $(GATING_TOP_POWER)
gating-report-top power-breakdown-top: GATING_PARTITION := $(GATING_BRANCH_POWER)

# The inputs are not prerequisites, so that no rule of the layout flow
# or the sign-off is taken to remake them, and a missing one fails.
# $(call gating_run,SCRIPT,INPUTS,OPTIONS)
gating_work = $(GATING_DIR)/$(GATING_LEVEL)/$(1)
gating_run  = $(call need_files,$(GATING_NETLIST) $(2)); \
    rm -rf $(gating_work); mkdir -p $(gating_work); \
    ls -l --time-style=+%F.%T $(GATING_NETLIST) $(2) > $(gating_work)/inputs.txt; \
    $(call logged,python3 scripts/$(1).py --level $(GATING_LEVEL) --netlist $(GATING_NETLIST) $(3) --out $(gating_work),$(gating_work)/report.txt); \
    cat $(gating_work)/report.txt

# --------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------

gating-report-branch gating-report-top:
	@$(call gating_run,gating_report,$(GATING_ACTIVITY) $(GATING_LIMITS),--activity $(GATING_ACTIVITY) --limits $(GATING_LIMITS))

gating-report: gating-report-branch gating-report-top

# --------------------------------------------------------------
# Power by kind of cell, module and register
# --------------------------------------------------------------

power-breakdown-branch power-breakdown-top:
	@$(call gating_run,power_breakdown,$(GATING_ACTIVITY) $(GATING_POWER) $(GATING_PARTITION),\
	    --activity $(GATING_ACTIVITY) --power $(GATING_POWER) $(if $(GATING_PARTITION),--partition eq_branch=$(GATING_PARTITION)))

power-breakdown: power-breakdown-branch power-breakdown-top

# --------------------------------------------------------------
# Cases
# --------------------------------------------------------------

# Every run must print the lines of expected.txt listed for it, and the
# good and limit runs must have some. The good runs and limits_pass must
# pass. A malformed activity file fails both scripts, and an activity
# without the gate's GATE pin fails the gating report, each without a
# table. The other limit runs fail on their verdict after the tables.
GATING_CASE_RUNS := gating_report:good gating_report:malformed gating_report:no_gate_pin \
                    gating_report:limits_pass gating_report:limits_low gating_report:limits_unmatched \
                    gating_report:limits_twice gating_report:limits_unlisted \
                    power_breakdown:good power_breakdown:malformed

gating-report-cases:
	@rm -rf $(GATING_DIR)/cases
	@mkdir -p $(GATING_DIR)/cases
	@grep -v 'u_gate\.u_cell\.GATE' $(GATING_CASES)/activity.tcl > $(GATING_DIR)/cases/no_gate_pin.tcl
	@failed=0; \
	for run in $(GATING_CASE_RUNS); do \
	    script=$${run%%:*}; name=$${run#*:}; out=$(GATING_DIR)/cases/$$script.$$name; \
	    case $$name in \
	        malformed)   activity=$(GATING_CASES)/malformed.tcl ;; \
	        no_gate_pin) activity=$(GATING_DIR)/cases/no_gate_pin.tcl ;; \
	        *)           activity=$(GATING_CASES)/activity.tcl ;; \
	    esac; \
	    options="--activity $$activity"; \
	    case $$name in limits_*) options="$$options --limits $(GATING_CASES)/$$name.toml" ;; esac; \
	    if [ $$script = power_breakdown ]; then options="$$options --power $(GATING_CASES)/instances.tsv"; fi; \
	    status=0; \
	    python3 scripts/$$script.py --level gating_case --netlist $(GATING_CASES)/netlist.v $$options \
	        --out $$out > $$out.txt 2>&1 || status=$$?; \
	    verdict=pass; \
	    case $$name in \
	        good|limits_pass) [ $$status -eq 0 ] || verdict=FAIL ;; \
	        limits_*)         [ $$status -ne 0 ] || verdict=FAIL ;; \
	        *)                { [ $$status -ne 0 ] && [ ! -e $$out ]; } || verdict=FAIL ;; \
	    esac; \
	    lines=0; \
	    while read -r owner pattern; do \
	        [ "$$owner" = $$script.$$name ] || continue; \
	        lines=$$((lines + 1)); \
	        grep -Eq -- "$$pattern" $$out.txt || { verdict=FAIL; echo "  no line '$$pattern'"; }; \
	    done < $(GATING_CASES)/expected.txt; \
	    case $$name in good|limits_*) [ $$lines -gt 0 ] || verdict=FAIL ;; esac; \
	    [ $$verdict = pass ] || failed=1; \
	    printf '%-32s exit %s  %s  %s\n' $$script.$$name $$status $$verdict \
	        "$$(grep -E '^[a-z_]+: ' $$out.txt | head -n 1)"; \
	done; \
	echo "gating_report_cases: $$([ $$failed -eq 0 ] && echo pass || echo FAIL)"; \
	exit $$failed
