# ============================================================================
# place_check.mk : constraint, macro and supply check of the placed block
# ============================================================================

PLACE_CHECK_DIR ?= $(BUILD)/place_check

# The check session reads the placed DEF with the SDC of each mode. Its log
# and the flow's own logs are then judged line by line.
place-check:
	@test -f '$(PLACED_DEF)' || { echo "place-check: no placed DEF '$(PLACED_DEF)'"; exit 1; }
	rm -rf $(PLACE_CHECK_DIR)
	mkdir -p $(PLACE_CHECK_DIR)
	for mode in func shift; do \
	    SIGNOFF_MODE=$$mode CHECK_DEF=$(PLACED_DEF) CHECK_SDC=$(CONSTRAINTS) \
	    CHECK_MACROS='$(SYNTH_MACROS)' CHECK_LEFS='$(PNR_LEFS)' laypnr -threads 4 -exit tools/place_check.tcl \
	        > $(PLACE_CHECK_DIR)/$$mode.log 2>&1 || echo "place_check: laypnr exit $$?" >> $(PLACE_CHECK_DIR)/$$mode.log; \
	done
	python3 tools/place_check.py $(PLACE_CHECK_DIR)/func.log $(PLACE_CHECK_DIR)/shift.log \
	    $(if $(strip $(LAYOUT_LOGS)),--flow $(LAYOUT_LOGS))
