# --------------------------------------------------------------
# formal.mk    Formal proofs of the reset crossings
# --------------------------------------------------------------

SBY ?= sby

FORMAL_RTL   ?= rtl
FORMAL_DIR   ?= $(BUILD)/formal/reset_crossing
FORMAL_TASKS ?= launch snapshot clears config reach
FORMAL_JOBS  := 4

.PHONY: formal-crossing

# Each task has the time limit of the .sby file. sby exits non-zero on
# FAIL, UNKNOWN, TIMEOUT or ERROR, and the status file of every task
# must also read PASS.
formal-crossing:
	@command -v $(SBY) > /dev/null || { echo "$@: $(SBY) not found"; exit 1; }
	@for file in common/sync_2ff.v top/eq_reset.v top/eq_apb.v top/eq_cdc.v; do \
	    test -f $(FORMAL_RTL)/$$file || { echo "$@: $(FORMAL_RTL)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(FORMAL_DIR)
	mkdir -p $(FORMAL_DIR)
	cp -r $(FORMAL_RTL) $(FORMAL_DIR)/rtl
	cp formal/reset_crossing/crossing.sby formal/reset_crossing/crossing_check.sv $(FORMAL_DIR)/
	$(call logged,(cd $(FORMAL_DIR) && $(SBY) -j $(FORMAL_JOBS) -f crossing.sby $(FORMAL_TASKS)),$(FORMAL_DIR)/sby.log)
	@status=0; \
	for task in $(FORMAL_TASKS); do \
	    result=$$(cut -d' ' -f1 $(FORMAL_DIR)/crossing_$$task/status 2>/dev/null); \
	    echo "$$task: $${result:-no status}"; \
	    [ "$$result" = PASS ] || status=1; \
	done; \
	grep -h 'summary: Elapsed clock time' $(FORMAL_DIR)/crossing_*/logfile.txt; \
	exit $$status
