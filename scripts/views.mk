# ----------------------------------------------------------------------------
# views.mk : hand-off views of the final layout and their check
# ----------------------------------------------------------------------------

ifndef views_included
views_included := 1

views_default_goal := $(.DEFAULT_GOAL)

VIEWS_DIR    ?= $(BUILD)/views
CHECKS_DIR   ?= $(BUILD)/checks
TECH_LEF     ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func scan_shift

.PHONY: views views-check views-self-test

# ============================================================================
# Views
# ============================================================================

# The views are taken from the final database as it stands: a missing one is
# built, but no stage is rebuilt for its stamps.
views:
	@test -e $(FINAL).gds -a -e $(CHANGED).odb || $(MAKE) --no-print-directory final
	@cmp -s $(CHANGED).def $(FINAL).def || { echo "views: $(FINAL).def is not the DEF of $(CHANGED).odb"; exit 1; }
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs
	cp $(FINAL).gds $(FINAL).v $(FINAL).def $(VIEWS_DIR)/
	cp $(CHANGED).odb $(VIEWS_DIR)/$(TOP).odb
	for corner in $(VIEW_CORNERS); do \
	  VIEWS_STEP=corner FLOW_CORNER=$$corner FLOW_IN=$(CHANGED) VIEWS_OUT=$(VIEWS_DIR) \
	    $(LAYOUT) -log $(VIEWS_DIR)/logs/corner_$$corner.log flow/views.tcl > /dev/null \
	    || { tail -5 $(VIEWS_DIR)/logs/corner_$$corner.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	  VIEWS_STEP=sdc VIEWS_MODE=$$mode FLOW_IN=$(CHANGED) VIEWS_OUT=$(VIEWS_DIR) \
	    $(LAYOUT) -log $(VIEWS_DIR)/logs/sdc_$$mode.log flow/views.tcl > /dev/null \
	    || { tail -5 $(VIEWS_DIR)/logs/sdc_$$mode.log; exit 1; }; \
	done
	python3 scripts/write_abstract.py $(FINAL).def $(VIEWS_DIR)/$(TOP).lef --tech $(TECH_LEF)
	@test -e $(CHECKS_DIR)/offset_table.csv || $(MAKE) --no-print-directory check-clocks
	cp $(CHECKS_DIR)/offset_table.csv $(VIEWS_DIR)/$(TOP).offsets.csv
	rm -rf $(VIEWS_DIR)/work
	@ls -1 $(VIEWS_DIR) | grep -v logs

# ============================================================================
# Check
# ============================================================================

# Flat port timing of the final layout at SS and FF, then the comparison
views-check:
	@test -e $(VIEWS_DIR)/$(TOP).lef || { echo "check_views: FAIL: no views in $(VIEWS_DIR); run make views"; exit 1; }
	mkdir -p $(VIEWS_DIR)/check
	for corner in SS FF; do \
	  VIEWS_DIR=$(VIEWS_DIR) FLOW_CORNER=$$corner CHECK_TIMING=$(VIEWS_DIR)/check/flat_$$corner.csv \
	    $(LAYOUT) -log $(VIEWS_DIR)/logs/check_$$corner.log scripts/check_views.tcl > /dev/null \
	    || { tail -5 $(VIEWS_DIR)/logs/check_$$corner.log; exit 1; }; \
	done
	python3 scripts/check_views.py --views $(VIEWS_DIR) --def $(VIEWS_DIR)/$(TOP).def --tech $(TECH_LEF)

views-self-test:
	python3 scripts/check_views.py --self-test

.DEFAULT_GOAL := $(views_default_goal)

endif
