# --------------------------------------------------------------
# reset_crossings.mk    Reset-domain crossings in the routed netlists
# --------------------------------------------------------------

RDC_TOP_NETLIST    ?= $(TOP_FINAL_NETLIST)
RDC_BRANCH_NETLIST ?= $(BRANCH_FINAL_NETLIST)
RDC_PLACES         ?= constraints/reset_crossings.toml
RDC_DIR            ?= $(BUILD)/reset_crossings
RDC_CASES          := tests/cases/reset_crossings

.PHONY: reset-crossings reset-crossings-cases

# The netlists are not prerequisites, so that a layout given on the
# command line is never rebuilt, and a missing file fails the search.
rdc_search = test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE is not set"; exit 2; }; \
    $(PYTHON_EXE) scripts/reset_crossings.py --liberty $(CELL_LIB) $(SRAM_LIBS) \
        --constant scan_mode=0 scan_en=0

reset-crossings:
	@mkdir -p $(RDC_DIR)
	@$(rdc_search) --partition $(RDC_BRANCH_NETLIST) --top $(RDC_TOP_NETLIST) \
	    --places $(RDC_PLACES) --report $(RDC_DIR)/reset_crossings.txt 2>&1 \
	    | tee $(RDC_DIR)/reset_crossings.log

# --------------------------------------------------------------
# Cases
# --------------------------------------------------------------

# Each case with the exit status it must give and a line its report
# must hold: a crossing, a clean netlist, and one that cannot be read.
RDC_CASE_RESULTS := crossing:1:'^  crossing +rst_a_n +u_ctl\.flag x1 -> u_dat\.word x1$$' \
                    clean:0:'^  clean +rst_a_n +u_ctl\.flag x1 -> u_flag_sync\.stage1 x1$$' \
                    malformed:2:

reset-crossings-cases:
	@mkdir -p $(RDC_DIR)/cases
	@failed=0; \
	for item in $(RDC_CASE_RESULTS); do \
	    name=$${item%%:*}; rest=$${item#*:}; expected=$${rest%%:*}; line=$${rest#*:}; \
	    report=$(RDC_DIR)/cases/$$name.txt; \
	    status=0; \
	    $(rdc_search) --top $(RDC_CASES)/$$name.v --places $(RDC_CASES)/places.toml \
	        --report $$report > $(RDC_DIR)/cases/$$name.log 2>&1 || status=$$?; \
	    verdict=pass; \
	    if [ $$status -ne $$expected ]; then verdict=FAIL; fi; \
	    if [ -n "$$line" ] && ! grep -Eq "$$line" $$report 2>/dev/null; then verdict=FAIL; fi; \
	    if [ $$expected -eq 2 ] && [ -e $$report ]; then verdict=FAIL; fi; \
	    [ $$verdict = pass ] || failed=1; \
	    printf '%-10s exit %s, expected %s  %s  %s\n' $$name $$status $$expected $$verdict \
	        "$$(grep -E '^reset_crossings: ' $(RDC_DIR)/cases/$$name.log | tail -n 1)"; \
	done; \
	echo "reset_crossings_cases: $$([ $$failed -eq 0 ] && echo pass || echo FAIL)"; \
	exit $$failed
