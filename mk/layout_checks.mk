# --------------------------------------------------------------
# layout_checks.mk    Checks of the routed layouts of both levels
# --------------------------------------------------------------

FINAL_CHECKS := $(BUILD)/layout_checks

BRANCH_FINAL_DEF     ?= $(BUILD)/pnr/eq_branch/routed.def
BRANCH_FINAL_NETLIST ?= $(BUILD)/pnr/eq_branch/routed.v
TOP_FINAL_DEF        ?= $(BUILD)/pnr/vesoul_eq/routed.def
TOP_FINAL_NETLIST    ?= $(BUILD)/pnr/vesoul_eq/routed.v

.PHONY: check-channels check-hold check-hold-branch check-hold-top audit-final \
        check-final check-final-branch check-final-top layout-checks

# A layout script on one level
# Its log keeps the router's own lines, and only the script's verdicts
# are shown.
# $(call final_script,SCRIPT,LOG,ENVIRONMENT)
final_script = mkdir -p $(dir $(2)); \
    $(3) $(OPENROAD_EXE) -exit scripts/$(1) > $(2) 2>&1 \
    || { grep -E '^(pass|info|FAIL) |^[a-z_]+: (pass|FAIL)' $(2) || tail -n 20 $(2); \
         echo "failed, see $(2)"; exit 1; }; \
    grep -E '^(pass|info|FAIL) |^[a-z_]+: (pass|FAIL)' $(2)

# --------------------------------------------------------------
# Channels
# --------------------------------------------------------------

# Two partition pairs face each other, one on each arm of the L.
check-channels: $(TOP_FINAL_DEF)
	$(call final_script,channel_width.tcl,$(FINAL_CHECKS)/vesoul_eq/channels.log,\
	    CHANNEL_DEF=$(TOP_FINAL_DEF) CHANNEL_LEFS="$(TOP_LEFS)" \
	    CHANNEL_CONFIG=flow/vesoul_eq/config.mk CHANNEL_PAIRS=2)

# --------------------------------------------------------------
# Hold buffers
# --------------------------------------------------------------

check-hold-branch: $(BRANCH_FINAL_DEF)
	$(call final_script,hold_share.tcl,$(FINAL_CHECKS)/eq_branch/hold.log,\
	    HOLD_DEF=$(BRANCH_FINAL_DEF) HOLD_LEFS="$(BRANCH_LEFS)")

check-hold-top: $(TOP_FINAL_DEF)
	$(call final_script,hold_share.tcl,$(FINAL_CHECKS)/vesoul_eq/hold.log,\
	    HOLD_DEF=$(TOP_FINAL_DEF) HOLD_LEFS="$(TOP_LEFS)")

check-hold: check-hold-branch check-hold-top

# --------------------------------------------------------------
# Cell audit
# --------------------------------------------------------------

# The routed netlists leave out fill and antenna cells, which only the
# DEFs hold.
audit-final: $(APPROVED_CELLS) $(BRANCH_FINAL_NETLIST) $(BRANCH_FINAL_DEF) \
             $(TOP_FINAL_NETLIST) $(TOP_FINAL_DEF)
	tclsh scripts/cell_audit.tcl -approved $(APPROVED_CELLS) -allow 'RM_IHPSG13_*,eq_branch' \
	    $(BRANCH_FINAL_NETLIST) $(BRANCH_FINAL_DEF) $(TOP_FINAL_NETLIST) $(TOP_FINAL_DEF)

# --------------------------------------------------------------
# Utilization and strap match
# --------------------------------------------------------------

check-final-branch: $(BRANCH_FINAL_DEF)
	$(call final_script,check_routed.tcl,$(FINAL_CHECKS)/eq_branch/routed.log,\
	    CHECK_LEVEL=branch CHECK_DEF=$(BRANCH_FINAL_DEF) CHECK_LEFS="$(BRANCH_LEFS)" \
	    CHECK_CONFIG=flow/eq_branch/config.mk UTIL_NETLIST=$(PNR_SYNTH)/eq_branch/eq_branch.v)

# The utilization of the L area is shown for information only.
check-final-top: $(TOP_FINAL_DEF)
	$(call final_script,check_routed.tcl,$(FINAL_CHECKS)/vesoul_eq/routed.log,\
	    CHECK_LEVEL=top CHECK_DEF=$(TOP_FINAL_DEF) CHECK_LEFS="$(TOP_LEFS)" \
	    CHECK_CONFIG=flow/vesoul_eq/config.mk UTIL_NETLIST=$(PNR_SYNTH)/vesoul_eq/vesoul_eq.v \
	    UTIL_LIMIT=100)

check-final: check-final-branch check-final-top

# --------------------------------------------------------------
# All checks
# --------------------------------------------------------------

# Every check runs, whatever the one before it gave, and each prints
# its verdict on one line.
LAYOUT_CHECKS := channels:check-channels hold_branch:check-hold-branch \
                 hold_top:check-hold-top cell_audit:audit-final \
                 routed_branch:check-final-branch routed_top:check-final-top

layout-checks:
	@mkdir -p $(FINAL_CHECKS)
	@failed=0; \
	for item in $(LAYOUT_CHECKS); do \
	    name=$${item%%:*}; \
	    log=$(FINAL_CHECKS)/$$name.log; \
	    if $(MAKE) --no-print-directory $${item#*:} > $$log 2>&1; then \
	        verdict=pass; \
	    else \
	        verdict=FAIL; \
	        failed=1; \
	    fi; \
	    line=$$(grep -E '^[a-z_]+: (pass|FAIL)|^Cell audit' $$log | tail -n 1 \
	            | sed -E 's/^[a-z_]+: (pass|FAIL), //' || true); \
	    printf '%-14s %-4s  %s\n' $$name $$verdict "$${line:-see $$log}"; \
	done; \
	exit $$failed
