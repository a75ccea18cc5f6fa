# ----------------------------------------------------------------------------
# eco1.mk : ECO 1 on the release-1.0 layout
# ----------------------------------------------------------------------------

ifndef eco1_included
eco1_included := 1

eco1_default_goal := $(.DEFAULT_GOAL)

ECO1_DIR     := $(BUILD)/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_DESIGN  := $(ECO1_DIR)/design.json
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_bench.patch
ECO1_SIGNOFF := signoff/$(TOP)_eco1.toml

# Change stage DEF of release 1.0, as run signoff_d3 built it
RELEASE_DEF_SHA256 := 4b9fe3e2196d17e44f3dcdc2ef3c0369893c56e448e3ad0844cfe696630cacc2

# Directed runs of the patched bench beyond its twelve, in the probe
# wrapper; run reset_dec of the twelve also takes the two corner-turn cases
ECO1_RUNS := +test=reset_dec_polar +test=reset_release +test=reset_dec_turn +test=reset_dec_turn_started \
             +test=reset_dec_take +test=reset_dec_last_beat

.PHONY: eco1-sources eco1-bench-sim eco1-bench-released release-check eco1-signoff eco1-own-checks eco1-reset-xcheck \
        eco1-views eco1-views-check

# ============================================================================
# Patched copy
# ============================================================================

ECO1_SOURCE_INPUTS := $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/* tests/xcheck/*)) design.json tests/cases/slot_cases.svh \
                      $(ECO1_PATCHES) scripts/eco1_design.py scripts/reset_xcheck.py

$(eval $(call stamp_rule,eco1_sources,$(ECO1_SOURCE_INPUTS)))

eco1-sources: $(ECO1_DESIGN)

# The locked RTL and bench are copied and patched; a hunk that fails stops
$(ECO1_DESIGN): $(STAMPS)/eco1_sources.sha256
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/scripts $(ECO1_SRC)/tests/cases
	cp -r rtl tb design.json $(ECO1_SRC)/
	cp scripts/reset_xcheck.py $(ECO1_SRC)/scripts/
	cp -r tests/xcheck $(ECO1_SRC)/tests/
	cp tests/cases/slot_cases.svh $(ECO1_SRC)/tests/cases/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 --batch --forward < $$patch || exit 1; \
	done
	python3 scripts/eco1_design.py $(ECO1_SRC) $@

# The patched bench's runs, with the directed runs in the probe wrapper
eco1-bench-sim: $(ECO1_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO1_SRC) -f $(CURDIR)/tools/bench.mk bench-sim \
	  BUILD=$(abspath $(ECO1_DIR)) PROBE_BENCH_RUNS="$(ECO1_RUNS)"

# The same runs on the released RTL, which fails reset_dec and the four
# corner-turn runs (the failing run of the ECO's record)
ECO1_RELEASED := $(ECO1_DIR)/released

eco1-bench-released: $(ECO1_DESIGN)
	rm -rf $(ECO1_RELEASED)
	mkdir -p $(ECO1_RELEASED)/tests/cases
	cp -r rtl tb design.json $(ECO1_RELEASED)/
	cp tests/cases/slot_cases.svh $(ECO1_RELEASED)/tests/cases/
	patch -d $(ECO1_RELEASED) -p1 --batch --forward < eco/eco1_bench.patch
	$(MAKE) --no-print-directory -C $(ECO1_RELEASED) -f $(CURDIR)/tools/bench.mk bench-sim \
	  BUILD=$(abspath $(ECO1_RELEASED)) PROBE_BENCH_RUNS="$(ECO1_RUNS)"

# ============================================================================
# Decisive run
# ============================================================================

# The release-1.0 layout must come back bit for bit before the ECO applies
release-check: final
	@echo "$(RELEASE_DEF_SHA256)  $(CHANGED).def" | sha256sum --check --status \
	  || { echo "release-check: FAIL: $(CHANGED).def is not the release-1.0 layout"; sha256sum $(CHANGED).def; exit 1; }
	@echo "release-check: $(CHANGED).def is the release-1.0 layout"

eco1-signoff: release-check
	$(MAKE) eco1
	signoff run $(ECO1_SIGNOFF) --release --record --out $(BUILD)/signoff/eco1 -j $(SIGNOFF_JOBS)
	$(MAKE) eco1-own-checks

# The closure run's own checks on the ECO layout and the patched RTL
eco1-own-checks: eco1-reset-xcheck
	$(MAKE) --no-print-directory own-checks \
	  OWN_CHECKS="check-clocks check-cells scan-shift reset-xcheck-netlist" \
	  CHECKS_DIR=$(ECO1_DIR)/checks \
	  CHECK_CLOCK_DEF=$(ECO1_DIR)/final/$(TOP).def CHECK_CELL_DEF=$(ECO1_DIR)/final/$(TOP).def \
	  CHECK_NETLIST=$(ECO1_DIR)/final/$(TOP).v CHECK_CHAINS=$(ECO1_DIR)/final/$(TOP).chains \
	  CHECK_SYNTH=$(ECO1_DIR)/synth/$(TOP).v

eco1-reset-xcheck: $(ECO1_DESIGN)
	XCHECK_SIMULATOR="$(XCHECK_SIMULATOR)" python3 $(ECO1_SRC)/scripts/reset_xcheck.py \
	  --out $(ECO1_DIR)/checks/xcheck

# ============================================================================
# Hand-off views
# ============================================================================

ECO1_VIEW_VARS = FINAL=$(ECO1_DIR)/final/$(TOP) CHANGED=$(ECO1_DIR)/final/$(TOP) \
                 VIEWS_DIR=$(ECO1_DIR)/views CHECKS_DIR=$(ECO1_DIR)/checks

eco1-views:
	@test -e $(ECO1_DIR)/final/$(TOP).odb || { echo "eco1-views: no ECO database; run make eco1"; exit 1; }
	$(MAKE) --no-print-directory views $(ECO1_VIEW_VARS)

eco1-views-check:
	$(MAKE) --no-print-directory views-check $(ECO1_VIEW_VARS)

.DEFAULT_GOAL := $(eco1_default_goal)

endif
