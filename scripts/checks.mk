# ----------------------------------------------------------------------------
# checks.mk : the project's own sign-off checks
# ----------------------------------------------------------------------------

ifndef checks_included
checks_included := 1

# Included ahead of the first target, so the default goal is kept as it was
checks_default_goal := $(.DEFAULT_GOAL)

include tools/checks_tools.mk

CHECKS_DIR ?= $(BUILD)/checks

# Latest database of each kind, unless given on the command line
CHECK_CLOCK_DEF ?= $(firstword $(wildcard $(BUILD)/final/$(TOP).def $(BUILD)/route/$(TOP).def $(BUILD)/cts/$(TOP).def))
CHECK_CELL_DEF  ?= $(firstword $(wildcard $(BUILD)/final/$(TOP).def $(BUILD)/route/$(TOP).def $(BUILD)/cts/$(TOP).def))
CHECK_NETLIST   ?= $(firstword $(wildcard $(BUILD)/final/$(TOP).v $(BUILD)/route/$(TOP).v $(BUILD)/place/$(TOP).v))
CHECK_CHAINS    ?= $(BUILD)/place/$(TOP).chains
CHECK_SYNTH     ?= $(BUILD)/synth/$(TOP).v

OWN_CHECKS := check-clocks check-cells scan-shift reset-xcheck reset-xcheck-netlist
CHECK_TARGETS += own-checks

.PHONY: own-checks own-checks-self-test $(OWN_CHECKS)

# ============================================================================
# Checks
# ============================================================================

# Every check runs, and the failed ones are listed at the end
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f scripts/checks.mk $$check \
	    || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# Clock arrivals are measured one corner a session, then judged together
check-clocks:
	@test -n "$(CHECK_CLOCK_DEF)" || { echo "check_clocks: FAIL: no clocked database"; exit 1; }
	mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/clock_arrivals_SS.csv $(CHECKS_DIR)/clock_arrivals_FF.csv
	pids=""; \
	for corner in SS FF; do \
	  CHECK_DEF=$(CHECK_CLOCK_DEF) CHECK_CORNER=$$corner \
	  CHECK_ARRIVALS=$(CHECKS_DIR)/clock_arrivals_$$corner.csv \
	  openroad -exit -no_init -no_splash -threads 4 scripts/check_clocks.tcl \
	    > $(CHECKS_DIR)/clocks_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -n 5 $(CHECKS_DIR)/clocks_SS.log $(CHECKS_DIR)/clocks_FF.log; exit 1; fi
	tclsh scripts/check_clocks.tcl --judge $(CHECKS_DIR)

check-cells:
	@test -n "$(CHECK_CELL_DEF)" || { echo "check_cells: FAIL: no layout"; exit 1; }
	python3 scripts/check_cells.py $(CHECK_CELL_DEF)

scan-shift:
	@test -n "$(CHECK_NETLIST)" || { echo "scan_shift_sim: FAIL: no layout netlist"; exit 1; }
	SCAN_SIMULATOR="$(SCAN_SIMULATOR)" python3 scripts/scan_shift_sim.py \
	  --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --out $(CHECKS_DIR)/scan

reset-xcheck:
	XCHECK_SIMULATOR="$(XCHECK_SIMULATOR)" python3 scripts/reset_xcheck.py --out $(CHECKS_DIR)/xcheck

reset-xcheck-netlist:
	XCHECK_SIMULATOR="$(XCHECK_SIMULATOR)" python3 scripts/reset_xcheck.py \
	  --netlist $(CHECK_SYNTH) --out $(CHECKS_DIR)/xcheck_netlist

# ============================================================================
# Self-tests
# ============================================================================

# Each check runs on its bad case under tests/cases/checks and must fail
own-checks-self-test:
	tclsh scripts/check_clocks.tcl --self-test
	python3 scripts/check_cells.py --self-test
	SCAN_SIMULATOR="$(SCAN_SIMULATOR)" python3 scripts/scan_shift_sim.py --self-test
	XCHECK_SIMULATOR="$(XCHECK_SIMULATOR)" python3 scripts/reset_xcheck.py --self-test

.DEFAULT_GOAL := $(checks_default_goal)

endif
