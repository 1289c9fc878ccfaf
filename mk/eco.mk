# --------------------------------------------------------------
# eco.mk    Functional ECOs of the routed top
# --------------------------------------------------------------

# The released sources, scripts and layouts stay as they are. An ECO is
# a folder eco/NAME with its patches, which are applied to a copy of the
# sources in the build folder, and its settings.mk, which names the
# registers that the patches change and those whose reset they move. The
# copy is synthesized, and its changed logic is laid into a copy of the
# routed top. Its sign-off configuration is signoff/vesoul_eq_NAME.toml.
# ECO names the folder. Without a name the patch set is empty, the
# copy's netlist is the top's own, and the stage must give back the
# routed top unchanged (make eco-empty).
ECO ?=

ECO_NAME          := $(if $(ECO),$(ECO),empty)
ECO_DIR           := eco/$(ECO)
ECO_CONFIG        := signoff/vesoul_eq_$(ECO_NAME).toml
ECO_SIGNOFF       := vesoul_eq_$(ECO_NAME)
ECO_SETTINGS      := flow/vesoul_eq/eco.mk
ECO_VARIANT       := eco
ECO_START_PNR      = $(PNR_DIR)/vesoul_eq
ECO_START_RESULTS  = $(TOP_RESULTS)
ECO_START_SDC      = $(TOP_RESULTS)/6_final.sdc
ECO_PREFIX        := eco_
ECO_OWN_CHECKS     = $(OWN_CHECKS)
ECO_START_CHECK_VARS =
ECO_REGISTERS       :=
ECO_RESET_REGISTERS :=
ECO_CASES           :=
ECO_CASE_SCRIPT     :=
ECO_PICTURE_CELLS   := eco_*
ECO_TIMING_GROUPS   :=

ifneq ($(ECO),)
ifeq ($(wildcard $(ECO_DIR)/settings.mk),)
$(error $(ECO_DIR)/settings.mk is missing)
endif
include $(ECO_DIR)/settings.mk
endif

ECO_BUILD  := $(BUILD)/eco/$(ECO_NAME)
ECO_SRC    := $(ECO_BUILD)/src
ECO_PNR    := $(ECO_BUILD)/pnr

ECO_BENCH_CHECKS ?= $(bench_checks)

ECO_PATCHES := $(if $(ECO),$(sort $(wildcard $(ECO_DIR)/*.patch)))
ECO_COPIED  := rtl tb model

.PHONY: eco-sources eco-cases eco-synth eco eco-empty eco-signoff eco-release eco-checks eco-bench eco-views eco-picture eco-power eco-sweep

# --------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------

# The copy is made again whenever a source or a patch changes, and a
# patch that does not apply cleanly stops the build.
eco_sources = rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && \
    cp -r $(ECO_COPIED) $(ECO_SRC)/ && \
    find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} + && \
    for patch in $(ECO_PATCHES); do \
        patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
    done

ECO_INPUTS := $(ECO_PATCHES) $(shell find $(ECO_COPIED) -name __pycache__ -prune -o -type f -print | sort)

$(ECO_BUILD)/sources.sha: FORCE
	$(call stamp,$(ECO_INPUTS),$(eco_sources))

$(ECO_SRC)/rtl/top/vesoul_eq.v: $(ECO_BUILD)/sources.sha
	$(eco_sources)
	touch $@

eco-sources: $(ECO_SRC)/rtl/top/vesoul_eq.v

# The ECO's cases come from the patched model. They are committed, and
# a copy made here must equal them.

eco-cases: eco-sources
	$(if $(ECO_CASES),,$(error ECO=$(ECO) names no cases))
	rm -rf $(ECO_BUILD)/cases
	$(call logged,python3 $(ECO_SRC)/$(ECO_CASE_SCRIPT) --out $(ECO_BUILD)/cases,$(ECO_BUILD)/cases.log)
	diff -r $(ECO_BUILD)/cases $(ECO_CASES) \
	    || { echo "the patched model's cases differ from $(ECO_CASES)"; exit 1; }
	@echo "eco-cases: $(ECO_CASES) equals the patched model's output"

# --------------------------------------------------------------
# Synthesis of the patched top
# --------------------------------------------------------------

# The same script and settings as the released top, on the patched
# copy. The partition stays a black box timed by its routed view. With
# no patches the copy equals the sources, and the top's own netlist
# stands, named here by its path because this file is read before the
# synthesis rules.
ECO_SYNTH   := $(ECO_BUILD)/synth
ECO_NETLIST := $(if $(ECO_PATCHES),$(ECO_SYNTH)/vesoul_eq.v,$(BUILD)/synth/vesoul_eq/vesoul_eq.v)

ECO_TOP_SOURCES = $(sort $(wildcard $(ECO_SRC)/rtl/common/*.v)) \
    $(sort $(wildcard $(ECO_SRC)/rtl/branch/*.v)) $(sort $(wildcard $(ECO_SRC)/rtl/top/*.v))
eco_synthesis = $(call synthesize,vesoul_eq,$(ECO_SYNTH),constraints/vesoul_eq.sdc,$(CELL_LIB) $(SRAM_LIBS) $(BRANCH_LIBERTY),eq_branch,$(ECO_TOP_SOURCES))

ifneq ($(ECO_PATCHES),)
$(ECO_SYNTH)/inputs.sha: FORCE $(APPROVED_CELLS) $(ECO_SRC)/rtl/top/vesoul_eq.v
	$(call stamp,$(ECO_TOP_SOURCES) constraints/vesoul_eq.sdc $(SYNTH_SCRIPT) $(APPROVED_CELLS) $(BRANCH_LIBERTY),$(eco_synthesis))

$(ECO_NETLIST): $(ECO_SYNTH)/inputs.sha
	$(call logged,$(eco_synthesis),$(ECO_SYNTH)/synth.log)
	cat $(ECO_SYNTH)/counts.txt
endif

eco-synth: $(ECO_NETLIST)

# --------------------------------------------------------------
# ECO layout
# --------------------------------------------------------------

# The released top's final database is copied in as the start. The cone
# script compares the patched netlist with the released one, and the
# layout script lays the cones in, repairs and routes the touched nets
# and fills. The flow's own final report and GDS merge then write the
# final views under the variant eco.
ECO_RESULTS  = $(abspath $(ECO_PNR))/results/$(PNR_PLATFORM)/vesoul_eq/$(ECO_VARIANT)
ECO_LOGS     = $(abspath $(ECO_PNR))/logs/$(PNR_PLATFORM)/vesoul_eq/$(ECO_VARIANT)
ECO_REPORTS  = $(abspath $(ECO_PNR))/reports/$(PNR_PLATFORM)/vesoul_eq/$(ECO_VARIANT)
ECO_START    = $(ECO_START_RESULTS)/6_final.odb
ECO_LEFS     = $(CELL_LEF) $(SRAM_LEFS) $(BRANCH_VIEWS)/eq_branch.lef

eco_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(ECO_SETTINGS)) \
    WORK_HOME=$(abspath $(ECO_PNR)) \
    OPENROAD_EXE=$(OPENROAD_EXE) \
    SDC_FILE=$(abspath constraints/vesoul_eq.sdc) \
    SDC_MODE=flow \
    PNR_DONT_USE='$(PNR_DONT_USE)' \
    BRANCH_VIEWS=$(abspath $(BRANCH_VIEWS)) \
    BRANCH_GDS=$(abspath $(BRANCH_GDS))

ECO_LAYOUT_INPUTS = $(ECO_START) $(ECO_START_SDC) $(ECO_START_RESULTS)/scan_chains.txt \
    $(ECO_NETLIST) $(ECO_START_PNR)/routed.v scripts/eco_cones.py flow/hooks/eco_layout.tcl \
    $(ECO_SETTINGS) $(wildcard $(ECO_DIR)/settings.mk) flow/vesoul_eq/config.mk $(call pnr_hooks,vesoul_eq) $(APPROVED_CELLS) \
    $(BRANCH_VIEWS)/eq_branch.lef $(BRANCH_GDS)

$(ECO_PNR)/inputs.sha: FORCE $(ECO_NETLIST)
	@test -f $(ECO_START) || { echo "$(ECO_START) is missing: build the release before this ECO first"; exit 1; }
	$(call stamp,$(ECO_LAYOUT_INPUTS),eco layout)

$(ECO_PNR)/routed.def: $(ECO_PNR)/inputs.sha
	$(pnr_check_tool)
	rm -rf $(ECO_PNR)/results $(ECO_PNR)/logs $(ECO_PNR)/reports $(ECO_PNR)/objects
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(ECO_START) $(ECO_RESULTS)/6_1_eco_start.odb
	cp $(ECO_START_SDC) $(ECO_RESULTS)/6_1_eco_start.sdc
	$(call logged,python3 scripts/eco_cones.py --new $(ECO_NETLIST) --old $(ECO_START_PNR)/routed.v \
	    --lef $(ECO_LEFS) $(if $(ECO_REGISTERS),--registers $(ECO_REGISTERS)) $(if $(ECO_RESET_REGISTERS),--resets $(ECO_RESET_REGISTERS)) --prefix $(ECO_PREFIX) \
	    --out $(ECO_RESULTS)/eco_patch.tcl,$(ECO_LOGS)/eco_cones.log)
	cat $(ECO_LOGS)/eco_cones.log
	$(eco_flow) run RUN_SCRIPT=$(abspath flow/hooks/eco_layout.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_PATCH=$(ECO_RESULTS)/eco_patch.tcl ECO_SCAN_TABLE_IN=$(ECO_START_RESULTS)/scan_chains.txt \
	    > $(ECO_LOGS)/6_0_eco.out 2>&1 || true
	test -f $(ECO_RESULTS)/6_1_fill.odb \
	    || { grep -E 'ERROR|Error' $(ECO_LOGS)/6_0_eco.log | head; tail -20 $(ECO_LOGS)/6_0_eco.log; exit 1; }
	grep 'FLW-09[56]' $(ECO_LOGS)/6_0_eco.log
	$(eco_flow) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_PNR)/routed.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_PNR)/routed.gds
	cp $(ECO_RESULTS)/6_final.v   $(ECO_PNR)/routed.v
	cat $(ECO_REPORTS)/6_summary.rpt

eco: $(ECO_PNR)/routed.def

# The stage with no patches, on the routed top: the DEF and netlist it
# writes must equal the top's byte for byte.
eco-empty:
	$(MAKE) --no-print-directory eco ECO=
	cmp $(BUILD)/eco/empty/pnr/routed.def $(PNR_DIR)/vesoul_eq/routed.def
	cmp $(BUILD)/eco/empty/pnr/routed.v $(PNR_DIR)/vesoul_eq/routed.v
	@echo "eco-empty: the stage with no patches gives back the routed top's DEF and netlist"

# --------------------------------------------------------------
# Sign-off and own checks of the ECO layout
# --------------------------------------------------------------

eco-signoff: eco
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(ECO_SIGNOFF)

eco-release: eco
	$(SIGNOFF) run $(ECO_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(ECO_SIGNOFF).release

eco-bench: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only $(ECO_BENCH_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(ECO_SIGNOFF).bench

# The released checks, pointed at the ECO's layout, netlist, chain
# table and patched RTL, each into folders of its own. The partition is
# the released one.
ECO_CHECK_VARS = \
    SCAN_TOP_NETLIST=$(ECO_PNR)/routed.v \
    SCAN_TOP_TABLES='$(SCAN_BRANCH_TABLES) vesoul_eq=$(ECO_RESULTS)/scan_chains.txt' \
    SIM_DIR=$(ECO_BUILD)/sim \
    RESET_X_RTL=$(ECO_SRC)/rtl \
    TOP_FINAL_LAYOUT=$(ECO_RESULTS)/6_final.odb \
    TOP_FINAL_NETLIST=$(ECO_PNR)/routed.v \
    TOP_FINAL_DEF=$(ECO_PNR)/routed.def \
    TOP_FINAL_GDS=$(ECO_PNR)/routed.gds \
    TIMING_DIR=$(ECO_BUILD)/timing \
    RESET_DIR=$(ECO_BUILD)/reset_paths \
    RDC_DIR=$(ECO_BUILD)/reset_crossings \
    FINAL_CHECKS=$(ECO_BUILD)/layout_checks \
    VIEWS_DIR=$(ECO_BUILD)/views

eco-checks: eco
	status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || { echo "eco: $$check failed"; status=1; }; \
	done; \
	exit $$status

eco-views: eco
	$(MAKE) --no-print-directory views $(ECO_CHECK_VARS)
	$(MAKE) --no-print-directory check-views $(ECO_CHECK_VARS)

# Power of the ECO's top at the slow and fast corners, with the
# activity of its own sign-off's workload run and the released partition.
eco-power: eco
	$(MAKE) --no-print-directory timing-parasitics $(ECO_CHECK_VARS)
	$(MAKE) --no-print-directory power-corners $(ECO_CHECK_VARS) POWER_DIR=$(ECO_BUILD)/power \
	    POWER_LEVELS=vesoul_eq POWER_ACTIVITY_vesoul_eq=$(abspath $(BUILD)/signoff/$(ECO_SIGNOFF)/activity/activity.tcl)

# Reset falls swept across pclk edges in a timed simulation of the ECO's
# routed netlist, at both corners, on the timing checks' parasitics.
eco-sweep: eco
	$(MAKE) --no-print-directory timing-parasitics $(ECO_CHECK_VARS)
	for corner in slow fast; do \
	    $(MAKE) --no-print-directory reset-sweep SWEEP_CORNER=$$corner SWEEP_TOP_NETLIST=$(ECO_PNR)/routed.v \
	        SWEEP_SPEF=$(ECO_BUILD)/timing/vesoul_eq/$$corner.spef \
	        SWEEP_BRANCH_SPEF=$(ECO_BUILD)/timing/eq_branch/$$corner.spef \
	        SWEEP_DIR=$(ECO_BUILD)/reset_sweep || exit 1; \
	done

# The ECO's cells, highlighted in the routed top around them
eco-picture: eco
	PICTURE_DEF=$(ECO_PNR)/routed.def PICTURE_LEFS="$(TOP_LEFS)" \
	PICTURE_CELLS='$(ECO_PICTURE_CELLS)' PICTURE_REACH=250 \
	PICTURE_PNG=$(ECO_BUILD)/vesoul_eq_eco_cells.png QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_EXE) -gui -exit scripts/eco_picture.tcl > $(ECO_BUILD)/picture.log 2>&1 \
	    || { tail -5 $(ECO_BUILD)/picture.log; exit 1; }
	grep '^eco_picture' $(ECO_BUILD)/picture.log
	@echo "Picture in $(ECO_BUILD)/vesoul_eq_eco_cells.png; copy it to runs/ once looked at"

# --------------------------------------------------------------
# Timing of the touched registers
# --------------------------------------------------------------

# The worst slack into and out of every register that the ECO changes
# or adds, on the layout that the ECO starts from and on the ECO layout,
# at both corners.
ECO_TIMING_OUT ?= $(ECO_BUILD)/timing_eco

# The parasitics are those of the timing checks, made first.
eco-timing-level:
	@mkdir -p $(ECO_TIMING_OUT)
	@status=0; \
	$(foreach corner,$(TIMING_CORNERS),\
	    ECO_TIMING_GROUPS='$(ECO_TIMING_GROUPS)' ECO_TIMING_REPORT=$(ECO_TIMING_OUT)/func_$(corner).txt \
	    $(call level_check,eco_timing,vesoul_eq,$(corner),func,$(ECO_TIMING_OUT)/func_$(corner).txt) \
	    || { status=1; tail -5 $(ECO_TIMING_OUT)/func_$(corner).log; }; \
	    echo "== $(corner)"; cat $(ECO_TIMING_OUT)/func_$(corner).txt;) \
	exit $$status

.PHONY: eco-timing eco-timing-level
eco-timing: eco
	$(MAKE) --no-print-directory timing-parasitics $(ECO_START_CHECK_VARS)
	$(MAKE) --no-print-directory eco-timing-level ECO_TIMING_OUT=$(ECO_BUILD)/timing_released $(ECO_START_CHECK_VARS)
	$(MAKE) --no-print-directory timing-parasitics $(ECO_CHECK_VARS)
	$(MAKE) --no-print-directory eco-timing-level ECO_TIMING_OUT=$(ECO_BUILD)/timing_eco $(ECO_CHECK_VARS)
