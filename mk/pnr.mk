# --------------------------------------------------------------
# pnr.mk    Floorplan and placement of both levels
# --------------------------------------------------------------

PNR_DIR      ?= build/pnr
PNR_SYNTH    ?= build/synth
PICTURE_EXE  ?= openroad
PNR_PLATFORM := ihp-sg13g2
BRANCH_VIEWS := $(PNR_DIR)/eq_branch/views

# Cells barred from repair and the clock tree: all but the approved
# list, or the synthesis rules until the list exists.
PNR_CELLS    := $(shell sed -n 's/^MACRO \(sg13g2_[a-z0-9_]*\).*/\1/p' $(CELL_LEF))
PNR_DONT_USE  = $(if $(APPROVED_CELLS),$(filter-out $(shell cat $(APPROVED_CELLS)),$(PNR_CELLS)),$(SYNTH_BARRED))
pnr_check_cells = $(if $(APPROVED_CELLS),$(if $(wildcard $(APPROVED_CELLS)),,$(error $(APPROVED_CELLS) is missing)))

pnr_work    = $(abspath $(PNR_DIR)/$(1))
pnr_results = $(call pnr_work,$(1))/results/$(PNR_PLATFORM)/$(1)/base
pnr_logs    = $(call pnr_work,$(1))/logs/$(PNR_PLATFORM)/$(1)/base

# Flow call for one level
# The netlist comes from synthesis, so make is told never to remake it.
pnr_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
    WORK_HOME=$(call pnr_work,$(1)) \
    OPENROAD_EXE=$(OPENROAD_EXE) \
    SDC_FILE=$(abspath constraints/$(1).sdc) \
    SDC_MODE=flow \
    PNR_DONT_USE='$(PNR_DONT_USE)' \
    -o $(call pnr_results,$(1))/1_2_yosys.v \
    -o $(call pnr_results,$(1))/1_2_yosys.sdc

pnr_check_tool = $(if $(OPENROAD_EXE),,$(error OPENROAD_EXE is not set; include tools/tools.mk))$(pnr_check_cells)

.PHONY: pnr-branch-import pnr-branch-floorplan pnr-branch-gpl pnr-branch-place \
        pnr-branch-abstract pnr-branch-cts pnr-branch-grt pnr-branch-route pnr-branch-final \
        pnr-branch-views pnr-branch-picture pnr-top-import pnr-top-floorplan pnr-top-place \
        pnr-top-cts pnr-top-grt pnr-top-route pnr-top-final pnr-top-picture \
        pnr-pictures pnr-check pnr-clean

# ------------------------------------------------------------------
# Netlist import
# ------------------------------------------------------------------
# A new netlist, constraint, setting or hook of a level clears its
# earlier layout, since the flow cannot see them through the -o above.
# The level's hooks are those its settings name and those they source,
# and a content stamp of them, of the approved cells and, for the top,
# of the partition's views decides.
pnr_named  = $(sort $(addprefix flow/,$(foreach file,$(1),$(shell grep -o 'hooks/[a-z_]*\.\(tcl\|py\)' $(file)))))
pnr_hooks1 = $(call pnr_named,flow/$(1)/config.mk)
pnr_hooks2 = $(call pnr_named,$(call pnr_hooks1,$(1)))
pnr_hooks  = $(sort $(call pnr_hooks1,$(1)) $(call pnr_hooks2,$(1)) $(call pnr_named,$(call pnr_hooks2,$(1))))
pnr_inputs = $(PNR_SYNTH)/$(1)/$(1).v constraints/$(1).sdc flow/$(1)/config.mk \
    $(call pnr_hooks,$(1)) $(APPROVED_CELLS) \
    $(if $(filter vesoul_eq,$(1)),$(wildcard $(BRANCH_VIEWS)/eq_branch.lef $(BRANCH_VIEWS)/eq_branch_*.lib))

define pnr_import
$(call pnr_work,$(1))/inputs.sha: FORCE | $(PNR_SYNTH)/$(1)/$(1).v $(APPROVED_CELLS)
	$$(call stamp,$(call pnr_inputs,$(1)),import $(1))

$(call pnr_results,$(1))/1_2_yosys.v: $(call pnr_work,$(1))/inputs.sha
	rm -rf $(call pnr_work,$(1))/results $(call pnr_work,$(1))/logs \
	       $(call pnr_work,$(1))/reports $(call pnr_work,$(1))/objects
	mkdir -p $(call pnr_results,$(1))
	cp $(PNR_SYNTH)/$(1)/$(1).v $(call pnr_results,$(1))/1_2_yosys.v
	cp constraints/$(1).sdc $(call pnr_results,$(1))/1_2_yosys.sdc
endef
$(eval $(call pnr_import,eq_branch))
$(eval $(call pnr_import,vesoul_eq))

pnr-branch-import: $(call pnr_results,eq_branch)/1_2_yosys.v
pnr-top-import:    $(call pnr_results,vesoul_eq)/1_2_yosys.v

# ------------------------------------------------------------------
# eq_branch
# ------------------------------------------------------------------
BRANCH_RESULTS := $(call pnr_results,eq_branch)

pnr-branch-floorplan: pnr-branch-import
	$(pnr_check_tool)
	$(call pnr_flow,eq_branch) floorplan

# Through global placement with the chains stitched, as CI runs it.
# The DEF and the netlist feed the early sign-off and the equivalence
# check.
pnr-branch-gpl: pnr-branch-import
	$(pnr_check_tool)
	$(call pnr_flow,eq_branch) $(BRANCH_RESULTS)/3_3_place_gp.odb
	cp $(BRANCH_RESULTS)/3_3_place_gp.def $(PNR_DIR)/eq_branch/gpl.def
	cp $(BRANCH_RESULTS)/3_3_place_gp.v   $(PNR_DIR)/eq_branch/gpl.v

pnr-branch-place: pnr-branch-import
	$(pnr_check_tool)
	$(call pnr_flow,eq_branch) place
	cp $(BRANCH_RESULTS)/3_5_place_dp.def $(PNR_DIR)/eq_branch/placed.def
	cp $(BRANCH_RESULTS)/3_5_place_dp.v   $(PNR_DIR)/eq_branch/placed.v

# Placed-stage views for the top
# Each corner's Liberty is written in a session of its own, because with
# several corners loaded every view takes the slow clock-to-output. The
# SDC loses its driving cells, which name the slow library, and the LEF
# loses its TopMetal1 obstruction, because the partition has nothing
# there but its supply pins, which the top's straps must cover.

PNR_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
pnr_corner_libs = $(PNR_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib \
    $(foreach sram,$(3),$(PNR_KIT)/sg13g2_sram/lib/$(sram)_$(2).lib)
PNR_CORNERS := slow:slow_1p08V_125C:slow_1p08V_125C \
               fast:fast_1p32V_m40C:fast_1p32V_m55C \
               typ:typ_1p20V_25C:typ_1p20V_25C

pnr-branch-abstract: $(BRANCH_RESULTS)/3_place.odb
	$(pnr_check_tool)
	mkdir -p $(BRANCH_VIEWS)
	grep -v '^set_driving_cell' $(BRANCH_RESULTS)/3_place.sdc > $(BRANCH_VIEWS)/views.sdc
	for spec in $(PNR_CORNERS); do \
	    IFS=: read corner cells srams <<< "$$spec"; \
	    VIEW_DB=$(BRANCH_RESULTS)/3_place.odb VIEW_SDC=$(abspath $(BRANCH_VIEWS))/views.sdc \
	    VIEW_LIBS="$(PNR_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$$cells.lib \
	               $(PNR_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$$srams.lib" \
	    VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(BRANCH_VIEWS)) VIEW_NAME=eq_branch \
	    FLOW_HOME=$(FLOW_HOME) $(OPENROAD_EXE) -exit flow/hooks/abstract.tcl \
	        > $(BRANCH_VIEWS)/$$corner.log 2>&1 \
	    || { tail -20 $(BRANCH_VIEWS)/$$corner.log; exit 1; }; \
	done
	awk '/^  OBS/ {obs = 1} obs && /LAYER TopMetal1/ {skip = 1; next} \
	     skip && /LAYER|^  END/ {skip = 0} !skip' $(BRANCH_VIEWS)/eq_branch.lef \
	    > $(BRANCH_VIEWS)/eq_branch.lef.new
	mv $(BRANCH_VIEWS)/eq_branch.lef.new $(BRANCH_VIEWS)/eq_branch.lef

# Clock tree, routes and final layout
# Each call goes on from the last stage that is still up to date. The
# final stage writes the GDS and a summary of slack, clock and cells.
# The GDS is copied without time stamps, so that the same layout always
# gives the same file.
pnr-branch-cts: pnr-branch-import
	$(pnr_check_tool)
	$(call pnr_flow,eq_branch) cts

pnr-branch-grt: pnr-branch-import
	$(pnr_check_tool)
	$(call pnr_flow,eq_branch) grt
	cat $(call pnr_work,eq_branch)/reports/$(PNR_PLATFORM)/eq_branch/base/5_grt_judge.rpt

pnr-branch-route: pnr-branch-import
	$(pnr_check_tool)
	$(call pnr_flow,eq_branch) route

pnr-branch-final: pnr-branch-import
	$(pnr_check_tool)
	$(call pnr_flow,eq_branch) finish
	cp $(BRANCH_RESULTS)/6_final.def $(PNR_DIR)/eq_branch/routed.def
	$(PYTHON_EXE) flow/hooks/gds_untimed.py $(BRANCH_RESULTS)/6_final.gds $(PNR_DIR)/eq_branch/routed.gds
	cp $(BRANCH_RESULTS)/6_final.v   $(PNR_DIR)/eq_branch/routed.v
	cat $(call pnr_work,eq_branch)/reports/$(PNR_PLATFORM)/eq_branch/base/6_summary.rpt

# Routed views for the top
# They replace the placed-stage views under the same names, from the
# final SDC without its driving cells, one corner a session.
pnr-branch-views: pnr-branch-final
	mkdir -p $(BRANCH_VIEWS)
	grep -v '^set_driving_cell' $(BRANCH_RESULTS)/6_final.sdc > $(BRANCH_VIEWS)/views.sdc
	for spec in $(PNR_CORNERS); do \
	    IFS=: read corner cells srams <<< "$$spec"; \
	    VIEW_DB=$(BRANCH_RESULTS)/6_final.odb VIEW_SDC=$(abspath $(BRANCH_VIEWS))/views.sdc \
	    VIEW_LIBS="$(PNR_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$$cells.lib \
	               $(PNR_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$$srams.lib" \
	    VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(BRANCH_VIEWS)) VIEW_NAME=eq_branch \
	    VIEW_RCX=$(FLOW_HOME)/platforms/$(PNR_PLATFORM)/rcx_patterns.rules \
	    $(OPENROAD_EXE) -exit flow/hooks/routed_views.tcl > $(BRANCH_VIEWS)/$$corner.log 2>&1 \
	    || { tail -20 $(BRANCH_VIEWS)/$$corner.log; exit 1; }; \
	done
	awk '/^  OBS/ {obs = 1} obs && /LAYER TopMetal1/ {skip = 1; next} \
	     skip && /LAYER|^  END/ {skip = 0} !skip' $(BRANCH_VIEWS)/eq_branch.lef \
	    > $(BRANCH_VIEWS)/eq_branch.lef.new
	mv $(BRANCH_VIEWS)/eq_branch.lef.new $(BRANCH_VIEWS)/eq_branch.lef
	grep -c 'pin("' $(BRANCH_VIEWS)/eq_branch_*.lib

# ------------------------------------------------------------------
# vesoul_eq
# ------------------------------------------------------------------
TOP_RESULTS := $(call pnr_results,vesoul_eq)

pnr-top-floorplan: pnr-top-import
	$(pnr_check_tool)
	$(call pnr_flow,vesoul_eq) BRANCH_VIEWS=$(abspath $(BRANCH_VIEWS)) floorplan

pnr-top-place: pnr-top-import
	$(pnr_check_tool)
	$(call pnr_flow,vesoul_eq) BRANCH_VIEWS=$(abspath $(BRANCH_VIEWS)) place
	cp $(TOP_RESULTS)/3_5_place_dp.def $(PNR_DIR)/vesoul_eq/placed.def
	cp $(TOP_RESULTS)/3_5_place_dp.v   $(PNR_DIR)/vesoul_eq/placed.v

# Clock tree, routes and final layout
# The partitions take the routed views and GDS of eq_branch. Each call
# goes on from the last stage that is still up to date.
TOP_REPORTS := $(call pnr_work,vesoul_eq)/reports/$(PNR_PLATFORM)/vesoul_eq/base
BRANCH_GDS  := $(PNR_DIR)/eq_branch/routed.gds
top_flow     = $(call pnr_flow,vesoul_eq) BRANCH_VIEWS=$(abspath $(BRANCH_VIEWS)) \
    BRANCH_GDS=$(abspath $(BRANCH_GDS))

pnr-top-cts: pnr-top-import
	$(pnr_check_tool)
	$(top_flow) cts
	cat $(TOP_REPORTS)/4_clock_taps.rpt $(TOP_REPORTS)/4_cts_judge.rpt

pnr-top-grt: pnr-top-import
	$(pnr_check_tool)
	$(top_flow) grt
	cat $(TOP_REPORTS)/5_grt_judge.rpt

pnr-top-route: pnr-top-import
	$(pnr_check_tool)
	$(top_flow) route

pnr-top-final: pnr-top-import
	$(pnr_check_tool)
	$(if $(wildcard $(BRANCH_GDS)),,$(error $(BRANCH_GDS) is missing; run pnr-branch-final))
	$(top_flow) finish
	cp $(TOP_RESULTS)/6_final.def $(PNR_DIR)/vesoul_eq/routed.def
	cp $(TOP_RESULTS)/6_final.gds $(PNR_DIR)/vesoul_eq/routed.gds
	cp $(TOP_RESULTS)/6_final.v   $(PNR_DIR)/vesoul_eq/routed.v
	cat $(TOP_REPORTS)/6_summary.rpt

pnr-top-picture:
	PICTURE_DEF=$(PNR_DIR)/vesoul_eq/routed.def PICTURE_LEFS="$(TOP_LEFS)" \
	PICTURE_PNG=$(PNR_DIR)/vesoul_eq_routed.png QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_EXE) -gui -exit flow/hooks/routed_picture.tcl > $(PNR_DIR)/vesoul_eq_routed.log 2>&1 \
	    || { tail -5 $(PNR_DIR)/vesoul_eq_routed.log; exit 1; }
	@echo "Picture in $(PNR_DIR)/vesoul_eq_routed.png; copy it to runs/ once looked at"

# ------------------------------------------------------------------
# Timing, checks and pictures
# ------------------------------------------------------------------
BRANCH_LEFS := $(PNR_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
               $(PNR_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
               $(PNR_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
TOP_LEFS    := $(BRANCH_LEFS) $(PNR_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
               $(BRANCH_VIEWS)/eq_branch.lef
pnr_core     = $(shell sed -n 's/^export CORE_AREA *= *//p' flow/$(1)/config.mk)

# Slow corner, placement parasitics, in each mode
# $(call pnr_timing,DESIGN,DB,LIBS)
pnr_timing = for mode in func shift; do \
    SDC_MODE=$$mode TIMING_DB=$(2) TIMING_SDC=constraints/$(1).sdc TIMING_LIBS="$(3)" \
    TIMING_REPORT=$(PNR_DIR)/$(1)/timing_$$mode.txt FLOW_HOME=$(FLOW_HOME) \
    $(OPENROAD_EXE) -exit flow/hooks/placed_timing.tcl > $(PNR_DIR)/$(1)/timing_$$mode.log 2>&1 \
    || { tail -20 $(PNR_DIR)/$(1)/timing_$$mode.log; exit 1; }; \
    head -4 $(PNR_DIR)/$(1)/timing_$$mode.txt; done

pnr-branch-timing:
	$(call pnr_timing,eq_branch,$(BRANCH_RESULTS)/3_place.odb,$(call pnr_corner_libs,slow_1p08V_125C,slow_1p08V_125C,RM_IHPSG13_1P_512x64_c2_bm_bist))

pnr-top-timing:
	$(call pnr_timing,vesoul_eq,$(TOP_RESULTS)/3_place.odb,$(call pnr_corner_libs,slow_1p08V_125C,slow_1p08V_125C,$(SRAMS)) $(BRANCH_VIEWS)/eq_branch_slow.lib)

# Floorplan and scan check of a placed DEF
# $(call pnr_check,DESIGN,LEVEL,DEF,LEFS)
pnr_check = CHECK_LEVEL=$(2) CHECK_CONFIG=flow/$(1)/config.mk CHECK_DEF=$(3) \
    CHECK_LEFS="$(4)" UTIL_NETLIST=$(PNR_SYNTH)/$(1)/$(1).v \
    $(OPENROAD_EXE) -exit scripts/check_floorplan.tcl > $(PNR_DIR)/$(1)/check_floorplan.log 2>&1 \
    || { grep -E '^(FAIL|check_)' $(PNR_DIR)/$(1)/check_floorplan.log; exit 1; }; \
    grep -E '^(pass|FAIL|PASS|check_|starting|placed)' $(PNR_DIR)/$(1)/check_floorplan.log

# Starting utilization of a floorplan or placed DEF
# $(call pnr_utilization,DESIGN,DEF,LEFS)
pnr_utilization = UTIL_DEF=$(2) UTIL_LEFS="$(3)" UTIL_CORE="$(call pnr_core,$(1))" \
    UTIL_NETLIST=$(PNR_SYNTH)/$(1)/$(1).v \
    $(OPENROAD_EXE) -exit scripts/utilization.tcl > $(PNR_DIR)/$(1)/utilization.log 2>&1 \
    || { tail -8 $(PNR_DIR)/$(1)/utilization.log; exit 1; }; tail -8 $(PNR_DIR)/$(1)/utilization.log

BRANCH_CHECK_DEF ?= $(PNR_DIR)/eq_branch/gpl.def
TOP_CHECK_DEF    ?= $(PNR_DIR)/vesoul_eq/placed.def

.PHONY: pnr-branch-check pnr-top-check pnr-branch-timing pnr-top-timing

pnr-branch-check: $(BRANCH_CHECK_DEF)
	$(pnr_check_tool)
	$(call pnr_utilization,eq_branch,$(BRANCH_CHECK_DEF),$(BRANCH_LEFS))
	$(call pnr_check,eq_branch,branch,$(BRANCH_CHECK_DEF),$(BRANCH_LEFS))

pnr-top-check: $(TOP_CHECK_DEF)
	$(pnr_check_tool)
	$(call pnr_check,vesoul_eq,top,$(TOP_CHECK_DEF),$(TOP_LEFS))

# Pictures
# $(call pnr_picture,DEF,LEFS,PNG)
pnr_picture = PICTURE_DEF=$(1) PICTURE_LEFS="$(2)" PICTURE_PNG=$(3) QT_QPA_PLATFORM=offscreen \
    $(PICTURE_EXE) -gui -exit scripts/layout_picture.tcl > $(3:.png=.log) 2>&1 \
    || { tail -5 $(3:.png=.log); exit 1; }

pnr-pictures:
	$(call pnr_picture,$(PNR_DIR)/eq_branch/placed.def,$(BRANCH_LEFS),$(PNR_DIR)/eq_branch_placed.png)
	$(call pnr_picture,$(PNR_DIR)/vesoul_eq/placed.def,$(TOP_LEFS),$(PNR_DIR)/vesoul_eq_placed.png)
	@echo "Pictures in $(PNR_DIR); copy them to runs/ once looked at"

pnr-branch-picture:
	PICTURE_DEF=$(PNR_DIR)/eq_branch/routed.def PICTURE_LEFS="$(BRANCH_LEFS)" \
	PICTURE_PNG=$(PNR_DIR)/eq_branch_routed.png QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_EXE) -gui -exit flow/hooks/routed_picture.tcl > $(PNR_DIR)/eq_branch_routed.log 2>&1 \
	    || { tail -5 $(PNR_DIR)/eq_branch_routed.log; exit 1; }
	@echo "Picture in $(PNR_DIR)/eq_branch_routed.png; copy it to runs/ once looked at"

pnr-clean:
	rm -rf $(PNR_DIR)/eq_branch $(PNR_DIR)/vesoul_eq
