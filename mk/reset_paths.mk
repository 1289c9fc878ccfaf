# --------------------------------------------------------------
# reset_paths.mk    Search for scan flop paths to reset pins
# --------------------------------------------------------------

RESET_DIR    ?= $(BUILD)/reset_paths
RESET_CORNER := slow

.PHONY: reset-paths

# The parasitics of the timing checks are read as they stand. They are
# not prerequisites here, so that a layout given on the command line is
# never extracted again, and a missing file fails the search.
# $(call reset_search,LEVEL)
reset_search = RESET_LEVEL=$(1) RESET_REPORT=$(RESET_DIR)/$(1).txt \
    $(call level_check,reset_paths,$(1),$(RESET_CORNER),shift,$(RESET_DIR)/$(1).txt)

reset-paths:
	@mkdir -p $(RESET_DIR)
	@rm -f $(RESET_DIR)/*.txt
	@status=0; \
	$(foreach level,eq_branch vesoul_eq,\
	    echo "== $(level)"; \
	    if $(call reset_search,$(level)); then :; else status=1; \
	        [ -s $(RESET_DIR)/$(level).txt ] || tail -5 $(RESET_DIR)/$(level).log; fi; \
	    [ ! -s $(RESET_DIR)/$(level).txt ] || grep -E '^(reset|partition|scan|paths|Result|  )' $(RESET_DIR)/$(level).txt;) \
	exit $$status
