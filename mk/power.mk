# --------------------------------------------------------------
# power.mk    Power of the routed levels at slow and fast
# --------------------------------------------------------------

POWER_DIR     ?= $(BUILD)/h_power
POWER_CORNERS ?= slow fast
POWER_LEVELS  ?= eq_branch vesoul_eq
POWER_MODE    := func

# The router's own timer gives the flops over a quarter less internal
# power than OpenSTA does, and the sign-off's power agrees with OpenSTA,
# so these sessions run in OpenSTA.
POWER_STA := sta -threads $(THREADS) -no_init -no_splash -exit

.PHONY: power-corners

# --------------------------------------------------------------
# Inputs
# --------------------------------------------------------------

# Activity of the sign-off's workload run of each level. Names are
# absolute, so that no rule of the layout flow, the timing checks or
# the sign-off is taken to remake them.
POWER_ACTIVITY_eq_branch ?= $(abspath $(BUILD)/signoff/eq_branch/activity/activity.tcl)
POWER_ACTIVITY_vesoul_eq ?= $(abspath $(BUILD)/signoff/vesoul_eq/activity/activity.tcl)

power_netlist_eq_branch := $(abspath $(BRANCH_FINAL_NETLIST))
power_netlist_vesoul_eq := $(abspath $(TOP_FINAL_NETLIST))

# Slow and fast parasitics are those of the timing checks. The typical
# corner, for a comparison with the sign-off, takes the views' own.
power_spef = $(abspath $(if $(filter typ,$(2)),\
    $(if $(filter eq_branch,$(1)),$(BRANCH_VIEWS)/eq_branch_typ.spef,$(VIEWS_TOP)/vesoul_eq_typ.spef),\
    $(TIMING_DIR)/$(1)/$(2).spef))

timing_cells_typ := typ_1p20V_25C
timing_sram_typ  := typ_1p20V_25C

# --------------------------------------------------------------
# Sessions
# --------------------------------------------------------------

# The partition alone, and the top flat with each partition copy on
# the partition's netlist, parasitics and activity.
# $(call power_session,LEVEL,CORNER)
power_session = SDC_MODE=$(POWER_MODE) POWER_CORNER=$(2) POWER_TOP=$(1) \
    POWER_LIBS="$(call timing_libs,$(1),$(2))" \
    POWER_NETLISTS="$(power_netlist_$(1)) $(if $(filter vesoul_eq,$(1)),$(power_netlist_eq_branch))" \
    POWER_SPEF=$(call power_spef,$(1),$(2)) POWER_SDC=$(timing_sdc_$(1)) \
    POWER_ACTIVITY=$(POWER_ACTIVITY_$(1)) \
    $(if $(filter vesoul_eq,$(1)),POWER_PARTITION=eq_branch \
        POWER_PARTITION_SPEF=$(call power_spef,eq_branch,$(2)) \
        POWER_PARTITION_ACTIVITY=$(POWER_ACTIVITY_eq_branch)) \
    POWER_REPORT=$(POWER_DIR)/$(1)_$(2).txt \
    $(POWER_STA) scripts/power_corners.tcl > $(POWER_DIR)/$(1)_$(2).log 2>&1

# Every session runs before a failure is reported.
power-corners:
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/*.txt
	@status=0; \
	$(foreach level,$(POWER_LEVELS),$(foreach corner,$(POWER_CORNERS),\
	    if $(call power_session,$(level),$(corner)); then :; else status=1; fi; \
	    if [ -s $(POWER_DIR)/$(level)_$(corner).txt ]; then \
	        grep -E '^(level|corner|activity|own|srams|u_branch|total|Result)' $(POWER_DIR)/$(level)_$(corner).txt; \
	    else \
	        tail -n 5 $(POWER_DIR)/$(level)_$(corner).log; \
	    fi;)) \
	exit $$status
