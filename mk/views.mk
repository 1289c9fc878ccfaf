# --------------------------------------------------------------
# views.mk    Hand-off views of both levels and their check
# --------------------------------------------------------------

VIEWS_DIR     := $(BUILD)/views
VIEWS_TOP     := $(VIEWS_DIR)/vesoul_eq
VIEWS_BRANCH  := $(VIEWS_DIR)/eq_branch
VIEWS_WORK    := $(VIEWS_DIR)/work
VIEWS_CORNERS := slow typ fast
VIEWS_MODES   := func shift

TOP_FINAL_GDS    ?= $(BUILD)/pnr/vesoul_eq/routed.gds
BRANCH_FINAL_GDS ?= $(BUILD)/pnr/eq_branch/routed.gds
BRANCH_FINAL_DEF ?= $(BUILD)/pnr/eq_branch/routed.def

# Final layouts and their products
# They are named by absolute path, which no rule of the layout flow or
# of the timing checks matches, so that make takes them as they stand
# and never reruns a layout stage or an extraction to remake them.
views_top_layout    := $(abspath $(TOP_FINAL_LAYOUT))
views_top_netlist   := $(abspath $(TOP_FINAL_NETLIST))
views_top_gds       := $(abspath $(TOP_FINAL_GDS))
views_branch_netlist := $(abspath $(BRANCH_FINAL_NETLIST))
views_branch_gds    := $(abspath $(BRANCH_FINAL_GDS))
views_branch_def    := $(abspath $(BRANCH_FINAL_DEF))
views_branch_views  := $(abspath $(BRANCH_VIEWS))
views_timing        := $(abspath $(TIMING_DIR))

.PHONY: views views-top views-branch check-views

# --------------------------------------------------------------
# Corners
# --------------------------------------------------------------

views_cells_slow := slow_1p08V_125C
views_sram_slow  := slow_1p08V_125C
views_cells_typ  := typ_1p20V_25C
views_sram_typ   := typ_1p20V_25C
views_cells_fast := fast_1p32V_m40C
views_sram_fast  := fast_1p32V_m55C

# $(call views_libs,SRAMS,CORNER)
views_libs = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(views_cells_$(2)).lib \
    $(foreach sram,$(1),$(KIT)/sg13g2_sram/lib/$(sram)_$(views_sram_$(2)).lib)

# $(call views_logged,COMMAND,LOG)
views_logged = mkdir -p $(dir $(2)) $(@D) && { time $(1); } > $(2) 2>&1 \
    || { tail -n 20 $(2); echo "failed, see $(2)"; exit 1; }

# --------------------------------------------------------------
# Partition
# --------------------------------------------------------------

# The partition's views are those the top was routed on, copied as
# they are. Its SDC is written anew from its routed DEF, which a later
# placement run of the partition leaves in place.
BRANCH_VIEW_FILES := eq_branch.lef $(foreach corner,$(VIEWS_CORNERS),eq_branch_$(corner).lib eq_branch_$(corner).spef)

$(addprefix $(VIEWS_BRANCH)/,$(BRANCH_VIEW_FILES)): $(VIEWS_BRANCH)/%: $(views_branch_views)/%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_BRANCH)/eq_branch.gds: $(views_branch_gds)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_BRANCH)/eq_branch.v: $(views_branch_netlist)
	@mkdir -p $(@D)
	cp $< $@

# Each corner gets an SDC of its own, evaluated in a session of that
# corner alone as sign-off does it. The budgets' reference register
# differs between corners, and with it the common clock path that an
# output's slack is credited for.
# $(call views_sdc,MODE,CORNER,SDC,LAYOUT,SRAMS,PARTITION_LIBS,SPEFS,OUT)
views_sdc = SDC_MODE=$(1) VIEW_CORNERS=$(2) VIEW_SDC=$(3) VIEW_LAYOUT=$(4) \
    VIEW_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
    VIEW_LIBS_$(2)="$(call views_libs,$(5),$(2)) $(call $(6),$(2))" VIEW_SPEF_$(2)=$(call $(7),$(2)) \
    VIEW_OUT=$(8) $(OPENROAD_EXE) -exit scripts/views_sdc.tcl

views_no_libs    =
views_branch_spef = $(VIEWS_BRANCH)/eq_branch_$(1).spef

# $(call views_sdc_rule,LEVEL,MODE,CORNER,LAYOUT,SRAMS,PARTITION_LIBS,SPEFS)
define views_sdc_rule
$(VIEWS_DIR)/$(1)/$(1)_$(2)_$(3).sdc: constraints/$(1).sdc scripts/views_sdc.tcl $(4) $(call $(6),$(3)) $(call $(7),$(3))
	$$(call views_logged,$$(call views_sdc,$(2),$(3),constraints/$(1).sdc,$(4),$(5),$(6),$(7),$$@),$(VIEWS_WORK)/$(1)_$(2)_$(3)_sdc.log)
	grep '^reference' $(VIEWS_WORK)/$(1)_$(2)_$(3)_sdc.log
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval \
    $(call views_sdc_rule,eq_branch,$(mode),$(corner),$(views_branch_def),$(BRANCH_SRAM),views_no_libs,views_branch_spef))))

VIEWS_BRANCH_FILES := $(addprefix $(VIEWS_BRANCH)/,$(BRANCH_VIEW_FILES) eq_branch.gds eq_branch.v \
    $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),eq_branch_$(mode)_$(corner).sdc)))

views-branch: $(VIEWS_BRANCH_FILES)

# --------------------------------------------------------------
# Top: parasitics, netlists, GDS
# --------------------------------------------------------------

# Slow and fast come from the timing checks, typ is extracted here
# from the same layout and rules.
$(VIEWS_TOP)/vesoul_eq_slow.spef $(VIEWS_TOP)/vesoul_eq_fast.spef: $(VIEWS_TOP)/vesoul_eq_%.spef: $(views_timing)/vesoul_eq/%.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_TOP)/vesoul_eq_typ.spef: $(views_top_layout) scripts/extract_spef.tcl
	$(call views_logged,EXTRACT_LAYOUT=$(views_top_layout) EXTRACT_LEFS="$(timing_lefs_vesoul_eq)" \
	    EXTRACT_LIBS="$(call views_libs,$(SRAMS),typ)" EXTRACT_RULES=$(TIMING_RULES) EXTRACT_SPEF=$@ \
	    $(OPENROAD_EXE) -exit scripts/extract_spef.tcl,$(VIEWS_WORK)/vesoul_eq_typ_extract.log)

$(VIEWS_TOP)/vesoul_eq.v: $(views_top_netlist)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_TOP)/eq_branch.v: $(views_branch_netlist)
	@mkdir -p $(@D)
	cp $< $@

# The flow's merged GDS, checked cell by cell against the partition's
# and the kit's GDS and written without time stamps.
$(VIEWS_TOP)/vesoul_eq.gds: $(views_top_gds) $(views_branch_gds) scripts/views_gds.py
	$(call views_logged,$(PYTHON_EXE) scripts/views_gds.py $(views_top_gds) $@ \
	    --macro $(views_branch_gds) $(foreach sram,$(SRAMS),--macro $(KIT)/sg13g2_sram/gds/$(sram).gds) \
	    --count eq_branch=4 --count RM_IHPSG13_1P_512x64_c2_bm_bist=18 --count RM_IHPSG13_1P_512x32_c2_bm_bist=2,$(VIEWS_WORK)/vesoul_eq_gds.log)
	grep -v '^real\|^user\|^sys\|^$$' $(VIEWS_WORK)/vesoul_eq_gds.log

# --------------------------------------------------------------
# Top: LEF
# --------------------------------------------------------------

$(VIEWS_WORK)/vesoul_eq_raw.lef $(VIEWS_WORK)/vesoul_eq_shapes.txt &: $(views_top_layout) scripts/views_lef.tcl
	$(call views_logged,VIEW_LAYOUT=$(views_top_layout) VIEW_OUT=$(VIEWS_WORK)/vesoul_eq_raw.lef \
	    VIEW_SHAPES=$(VIEWS_WORK)/vesoul_eq_shapes.txt $(OPENROAD_EXE) -exit scripts/views_lef.tcl,$(VIEWS_WORK)/vesoul_eq_lef.log)

$(VIEWS_TOP)/vesoul_eq.lef: $(VIEWS_WORK)/vesoul_eq_raw.lef $(VIEWS_WORK)/vesoul_eq_shapes.txt $(views_top_gds) scripts/views_lef.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/views_lef.py $(VIEWS_WORK)/vesoul_eq_raw.lef $(VIEWS_WORK)/vesoul_eq_shapes.txt $(views_top_gds) $@

# --------------------------------------------------------------
# Top: SDC
# --------------------------------------------------------------

# Evaluated in the timer on the routed top, as sign-off times it, and
# written out by write_sdc, so that the budgets stand as numbers
# against a named reference register and nothing is sourced.
views_top_libs = $(VIEWS_BRANCH)/eq_branch_$(1).lib
views_top_spef = $(VIEWS_TOP)/vesoul_eq_$(1).spef

$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval \
    $(call views_sdc_rule,vesoul_eq,$(mode),$(corner),$(views_top_layout),$(SRAMS),views_top_libs,views_top_spef))))

# --------------------------------------------------------------
# Top: Liberty models
# --------------------------------------------------------------

# Func mode, one corner a session, on the flat netlists and their
# parasitics. The driving cells are taken out, because the model
# counts them into every arc.
$(VIEWS_WORK)/vesoul_eq_model_%.sdc: $(VIEWS_TOP)/vesoul_eq_func_%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_TOP)/vesoul_eq_%.lib: $(VIEWS_WORK)/vesoul_eq_model_%.sdc $(VIEWS_TOP)/vesoul_eq_%.spef \
        $(VIEWS_BRANCH)/eq_branch_%.spef $(VIEWS_TOP)/vesoul_eq.v $(VIEWS_TOP)/eq_branch.v scripts/views_model.tcl
	$(call views_logged,VIEW_CORNER=$* VIEW_LIBS="$(call views_libs,$(SRAMS),$*)" \
	    VIEW_TOP=vesoul_eq VIEW_TOP_NETLIST=$(VIEWS_TOP)/vesoul_eq.v VIEW_TOP_SPEF=$(VIEWS_TOP)/vesoul_eq_$*.spef \
	    VIEW_PARTITION=eq_branch VIEW_PARTITION_NETLIST=$(VIEWS_TOP)/eq_branch.v \
	    VIEW_PARTITION_SPEF=$(VIEWS_BRANCH)/eq_branch_$*.spef VIEW_SDC=$(VIEWS_WORK)/vesoul_eq_model_$*.sdc \
	    VIEW_OUT=$@ $(OPENROAD_EXE) -exit scripts/views_model.tcl,$(VIEWS_WORK)/vesoul_eq_$*_model.log)

VIEWS_TOP_FILES := $(addprefix $(VIEWS_TOP)/,vesoul_eq.gds vesoul_eq.lef vesoul_eq.v eq_branch.v \
    $(foreach corner,$(VIEWS_CORNERS),vesoul_eq_$(corner).lib vesoul_eq_$(corner).spef) \
    $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),vesoul_eq_$(mode)_$(corner).sdc)))

views-top: $(VIEWS_TOP_FILES)

views: views-branch views-top
	@cd $(VIEWS_DIR) && ls -l vesoul_eq eq_branch

# --------------------------------------------------------------
# Check
# --------------------------------------------------------------

# A copy of the views may be checked in place of the built ones
# (CHECK_VIEWS_DIR), into a folder of its own (CHECK_VIEWS_OUT).
CHECK_VIEWS_DIR  ?= $(VIEWS_DIR)
CHECK_VIEWS_OUT  ?= $(VIEWS_DIR)/check
CHECK_CORNERS    := slow fast
CHECK_NOTCH      := 1820.48 1849.28

# The model's arcs may differ from flat timing by 20 ps, and the
# hand-off SDC's port slacks from those of the committed SDC by 10 ps.
CHECK_ARC_TOLERANCE := 0.020
CHECK_SDC_TOLERANCE := 0.010

check_top    = $(CHECK_VIEWS_DIR)/vesoul_eq
check_branch = $(CHECK_VIEWS_DIR)/eq_branch

# $(call check_session,STEP,OUT,VARIABLES)
check_session = mkdir -p $(CHECK_VIEWS_OUT) && CHECK_STEP=$(1) CHECK_OUT=$(2) $(3) \
    $(OPENROAD_EXE) -exit scripts/check_views.tcl > $(2:.txt=.log) 2>&1 \
    || { status=1; tail -n 5 $(2:.txt=.log); }

# Port arcs of the flat top and of its model
# $(call check_arcs,CORNER)
check_arcs = $(call check_session,flat,$(CHECK_VIEWS_OUT)/flat_$(1).txt,\
        CHECK_LIBS="$(call views_libs,$(SRAMS),$(1))" CHECK_TOP_NETLIST=$(check_top)/vesoul_eq.v \
        CHECK_TOP_SPEF=$(check_top)/vesoul_eq_$(1).spef CHECK_PARTITION_NETLIST=$(check_top)/eq_branch.v \
        CHECK_PARTITION_SPEF=$(check_branch)/eq_branch_$(1).spef CHECK_SDC=$(check_top)/vesoul_eq_func_$(1).sdc); \
    $(call check_session,model,$(CHECK_VIEWS_OUT)/model_$(1).txt,\
        CHECK_MODEL=$(check_top)/vesoul_eq_$(1).lib CHECK_TOP_NETLIST=$(check_top)/vesoul_eq.v \
        CHECK_SDC=$(check_top)/vesoul_eq_func_$(1).sdc);

# Port slacks under the committed SDC and under the hand-off SDC
# $(call check_sdc,LEVEL,MODE,CORNER,SDC,OUT)
check_sdc_vesoul_eq = CHECK_LAYOUT=$(views_top_layout) CHECK_SPEF=$(check_top)/vesoul_eq_$(1).spef \
    CHECK_LIBS="$(call views_libs,$(SRAMS),$(1)) $(check_branch)/eq_branch_$(1).lib"
check_sdc_eq_branch = CHECK_LAYOUT=$(views_branch_def) CHECK_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
    CHECK_SPEF=$(check_branch)/eq_branch_$(1).spef CHECK_LIBS="$(call views_libs,$(BRANCH_SRAM),$(1))"
check_sdc = $(call check_session,sdc,$(5),SDC_MODE=$(2) $(call check_sdc_$(1),$(3)) CHECK_SDC=$(4) \
    CHECK_PORTS=$(CHECK_VIEWS_DIR)/$(1)/$(1)_$(2)_$(3).sdc);

check_levels := vesoul_eq eq_branch
check_sdc_pairs = $(foreach level,$(check_levels),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
    $(level)_$(mode)_$(corner):$(CHECK_VIEWS_OUT)/sdc_$(level)_$(mode)_$(corner)_committed.txt:$(CHECK_VIEWS_OUT)/sdc_$(level)_$(mode)_$(corner)_handoff.txt)))
check_arc_pairs = $(foreach corner,$(CHECK_CORNERS),\
    model_$(corner):$(CHECK_VIEWS_OUT)/flat_$(corner).txt:$(CHECK_VIEWS_OUT)/model_$(corner).txt)

# Every session runs before a failure is reported, and a view that
# cannot be read fails the check.
check-views:
	@rm -rf $(CHECK_VIEWS_OUT)
	@mkdir -p $(CHECK_VIEWS_OUT)
	@status=0; start=$$(date +%s); \
	$(call check_session,read,$(CHECK_VIEWS_OUT)/read.txt,CHECK_TECH_LEF=$(TECH_LEF) \
	    CHECK_KIT_LEFS="$(CELL_LEF) $(SRAM_LEFS)" \
	    CHECK_LEFS="$(check_top)/vesoul_eq.lef $(check_branch)/eq_branch.lef" \
	    CHECK_MODELS="$(foreach corner,$(VIEWS_CORNERS),$(check_top)/vesoul_eq_$(corner).lib $(check_branch)/eq_branch_$(corner).lib)" \
	    CHECK_LIBS="$(call views_libs,$(SRAMS),slow)" \
	    CHECK_NETLISTS="$(check_top)/vesoul_eq.v $(check_top)/eq_branch.v" CHECK_NOTCH="$(CHECK_NOTCH)"); \
	[ ! -s $(CHECK_VIEWS_OUT)/read.txt ] || cat $(CHECK_VIEWS_OUT)/read.txt; \
	echo "check-views: read-back done after $$(( $$(date +%s) - start )) s"; \
	$(foreach corner,$(CHECK_CORNERS),$(call check_arcs,$(corner))) \
	echo "check-views: port arcs done after $$(( $$(date +%s) - start )) s"; \
	$(foreach level,$(check_levels),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	    $(call check_sdc,$(level),$(mode),$(corner),constraints/$(level).sdc,$(CHECK_VIEWS_OUT)/sdc_$(level)_$(mode)_$(corner)_committed.txt) \
	    $(call check_sdc,$(level),$(mode),$(corner),$(CHECK_VIEWS_DIR)/$(level)/$(level)_$(mode)_$(corner).sdc,$(CHECK_VIEWS_OUT)/sdc_$(level)_$(mode)_$(corner)_handoff.txt)))) \
	echo "check-views: SDC sessions done after $$(( $$(date +%s) - start )) s"; \
	CHECK_STEP=compare CHECK_PAIRS="$(check_arc_pairs)" CHECK_TOLERANCE=$(CHECK_ARC_TOLERANCE) \
	    CHECK_OUT=$(CHECK_VIEWS_OUT)/arcs.txt tclsh scripts/check_views.tcl || status=1; \
	CHECK_STEP=compare CHECK_PAIRS="$(check_sdc_pairs)" CHECK_TOLERANCE=$(CHECK_SDC_TOLERANCE) \
	    CHECK_OUT=$(CHECK_VIEWS_OUT)/sdc.txt tclsh scripts/check_views.tcl || status=1; \
	echo "== model against flat timing"; cat $(CHECK_VIEWS_OUT)/arcs.txt; \
	echo "== hand-off SDC against committed SDC"; cat $(CHECK_VIEWS_OUT)/sdc.txt; \
	[ $$status -eq 0 ] && echo "check-views: PASS" || echo "check-views: FAIL"; \
	exit $$status
