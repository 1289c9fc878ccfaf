# --------------------------------------------------------------
# timing_checks.mk    Flat timing, SRAM hold and clock reports
# --------------------------------------------------------------

TIMING_DIR     := $(BUILD)/timing
TIMING_RULES   := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
TIMING_VIEWS   := $(BUILD)/pnr/eq_branch/views
TIMING_CORNERS := slow fast
TIMING_MODES   := func shift

.PHONY: timing-parasitics flat-timing sram-hold clock-report

# --------------------------------------------------------------
# Final layouts
# --------------------------------------------------------------

# A layout may also be given as a DEF, which is read over the LEFs.
BRANCH_FINAL_LAYOUT  ?= $(BUILD)/pnr/eq_branch/results/ihp-sg13g2/eq_branch/base/6_final.odb
TOP_FINAL_LAYOUT     ?= $(BUILD)/pnr/vesoul_eq/results/ihp-sg13g2/vesoul_eq/base/6_final.odb
BRANCH_FINAL_NETLIST ?= $(BUILD)/pnr/eq_branch/routed.v
TOP_FINAL_NETLIST    ?= $(BUILD)/pnr/vesoul_eq/routed.v

timing_layout_eq_branch := $(BRANCH_FINAL_LAYOUT)
timing_layout_vesoul_eq := $(TOP_FINAL_LAYOUT)

BRANCH_TIMING_SDC ?= constraints/eq_branch.sdc
TOP_TIMING_SDC    ?= constraints/vesoul_eq.sdc

timing_sdc_eq_branch := $(BRANCH_TIMING_SDC)
timing_sdc_vesoul_eq := $(TOP_TIMING_SDC)

BRANCH_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
timing_srams_eq_branch := $(BRANCH_SRAM)
timing_srams_vesoul_eq := $(SRAMS)

timing_lefs_eq_branch := $(TECH_LEF) $(CELL_LEF) $(KIT)/sg13g2_sram/lef/$(BRANCH_SRAM).lef
timing_lefs_vesoul_eq := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(TIMING_VIEWS)/eq_branch.lef

# --------------------------------------------------------------
# Corners
# --------------------------------------------------------------

timing_cells_slow := slow_1p08V_125C
timing_sram_slow  := slow_1p08V_125C
timing_cells_fast := fast_1p32V_m40C
timing_sram_fast  := fast_1p32V_m55C

# $(call timing_libs,LEVEL,CORNER)
timing_libs = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(timing_cells_$(2)).lib \
    $(foreach sram,$(timing_srams_$(1)),$(KIT)/sg13g2_sram/lib/$(sram)_$(timing_sram_$(2)).lib)

# The top's partitions are linked by their timing view.
# $(call timing_level_libs,LEVEL,CORNER)
timing_level_libs = $(call timing_libs,$(1),$(2)) \
    $(if $(filter vesoul_eq,$(1)),$(TIMING_VIEWS)/eq_branch_$(2).lib)

# --------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------

# One session per level and corner, from the final layout.
# $(call timing_extract,LEVEL,CORNER)
timing_extract = mkdir -p $(TIMING_DIR)/$(1) && \
    EXTRACT_LAYOUT=$(timing_layout_$(1)) EXTRACT_LEFS="$(timing_lefs_$(1))" \
    EXTRACT_LIBS="$(call timing_libs,$(1),$(2))" EXTRACT_RULES=$(TIMING_RULES) \
    EXTRACT_SPEF=$(TIMING_DIR)/$(1)/$(2).spef \
    $(OPENROAD_EXE) -exit scripts/extract_spef.tcl > $(TIMING_DIR)/$(1)/extract_$(2).log 2>&1 \
    || { tail -20 $(TIMING_DIR)/$(1)/extract_$(2).log; exit 1; }

# The script is order-only because a fresh checkout dates it after the
# parasitics of a layout that has not changed.
define timing_spef_rule
$(TIMING_DIR)/$(1)/$(2).spef: $(timing_layout_$(1)) | scripts/extract_spef.tcl
	$$(call timing_extract,$(1),$(2))
endef
$(foreach level,eq_branch vesoul_eq,$(foreach corner,$(TIMING_CORNERS),\
    $(eval $(call timing_spef_rule,$(level),$(corner)))))

TIMING_SPEFS := $(foreach level,eq_branch vesoul_eq,\
    $(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/$(level)/$(corner).spef))

timing-parasitics: $(TIMING_SPEFS)

# --------------------------------------------------------------
# Flat timing
# --------------------------------------------------------------

# Both netlists, each partition copy with the partition's parasitics.
# Every session runs before a failure is reported.
# $(call flat_timing,CORNER,MODE)
flat_timing = SDC_MODE=$(2) FLAT_CORNER=$(1) FLAT_LIBS="$(call timing_libs,vesoul_eq,$(1))" \
    FLAT_TOP=vesoul_eq FLAT_TOP_NETLIST=$(TOP_FINAL_NETLIST) \
    FLAT_TOP_SPEF=$(TIMING_DIR)/vesoul_eq/$(1).spef \
    FLAT_PARTITION=eq_branch FLAT_PARTITION_NETLIST=$(BRANCH_FINAL_NETLIST) \
    FLAT_PARTITION_SPEF=$(TIMING_DIR)/eq_branch/$(1).spef \
    FLAT_PARTITION_VIEW=$(TIMING_VIEWS)/eq_branch_$(1).lib \
    FLAT_SDC=$(TOP_TIMING_SDC) FLAT_REPORT=$(TIMING_DIR)/flat/$(2)_$(1).txt \
    $(OPENROAD_EXE) -exit scripts/flat_timing.tcl > $(TIMING_DIR)/flat/$(2)_$(1).log 2>&1

# $(call timing_session,COMMAND,REPORT)
timing_session = if $(1); then :; else status=1; \
    [ -s $(2) ] || tail -5 $(2:.txt=.log); fi; \
    [ ! -s $(2) ] || grep -E '^(mode|corner|group|setup|hold|boundary|A_DIN|A_ADDR|other|advance|in front|Result|  )' $(2);

flat-timing: $(TIMING_SPEFS)
	@mkdir -p $(TIMING_DIR)/flat
	@rm -f $(TIMING_DIR)/flat/*.txt
	@status=0; \
	$(foreach corner,$(TIMING_CORNERS),$(foreach mode,$(TIMING_MODES),\
	    $(call timing_session,$(call flat_timing,$(corner),$(mode)),$(TIMING_DIR)/flat/$(mode)_$(corner).txt))) \
	exit $$status

# --------------------------------------------------------------
# Checks of one level
# --------------------------------------------------------------

# $(call level_check,SCRIPT,LEVEL,CORNER,MODE,REPORT)
level_check = SDC_MODE=$(4) LEVEL_CORNER=$(3) LEVEL_LAYOUT=$(timing_layout_$(2)) \
    LEVEL_LEFS="$(timing_lefs_$(2))" LEVEL_LIBS="$(call timing_level_libs,$(2),$(3))" \
    LEVEL_SPEF=$(TIMING_DIR)/$(2)/$(3).spef LEVEL_SDC=$(timing_sdc_$(2)) \
    HOLD_REPORT=$(5) CLOCK_REPORT=$(5) \
    $(OPENROAD_EXE) -exit scripts/$(1).tcl > $(5:.txt=.log) 2>&1

# SRAM input hold in both modes
sram-hold: $(TIMING_SPEFS)
	@mkdir -p $(TIMING_DIR)/sram_hold
	@rm -f $(TIMING_DIR)/sram_hold/*.txt
	@status=0; \
	$(foreach level,eq_branch vesoul_eq,$(foreach corner,$(TIMING_CORNERS),$(foreach mode,$(TIMING_MODES),\
	    echo "== $(level)"; \
	    $(call timing_session,$(call level_check,sram_hold,$(level),$(corner),$(mode),$(TIMING_DIR)/sram_hold/$(level)_$(mode)_$(corner).txt),$(TIMING_DIR)/sram_hold/$(level)_$(mode)_$(corner).txt)))) \
	exit $$status

# The tree is the same in both modes, so it is reported in func.
clock-report: $(TIMING_SPEFS)
	@mkdir -p $(TIMING_DIR)/clock
	@rm -f $(TIMING_DIR)/clock/*.txt
	@status=0; \
	$(foreach level,eq_branch vesoul_eq,$(foreach corner,$(TIMING_CORNERS),\
	    echo "== $(level)"; \
	    $(call timing_session,$(call level_check,clock_report,$(level),$(corner),func,$(TIMING_DIR)/clock/$(level)_$(corner).txt),$(TIMING_DIR)/clock/$(level)_$(corner).txt))) \
	for report in $(TIMING_DIR)/clock/*.txt; do [ ! -s $$report ] || { echo "== $$report"; cat $$report; }; done; \
	exit $$status
