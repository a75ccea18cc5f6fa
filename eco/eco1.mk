# ----------------------------------------------------------------------------
# eco1.mk : ECO 1 on the release-1.0 layout
# ----------------------------------------------------------------------------

ifndef eco1_included
eco1_included := 1

eco1_default_goal := $(.DEFAULT_GOAL)

include tools/eco1.mk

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

.PHONY: eco1-sources eco1-synth eco1-change eco1 eco1-report eco1-bench-sim eco1-bench-released release-check \
        eco1-release eco1-signoff eco1-own-checks eco1-reset-xcheck \
        eco1-views eco1-views-check eco1-picture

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
# Synthesis of the patched RTL
# ============================================================================

ECO1_SYNTH   := $(ECO1_DIR)/synth/$(TOP).v
ECO1_CHANGE  := $(ECO1_DIR)/change/$(TOP)
ECO1_ROUTED  := $(ECO1_DIR)/route/$(TOP)
ECO1_FINAL   := $(ECO1_DIR)/final/$(TOP)

$(eval $(call stamp_rule,eco1_synth,$(STAMPS)/eco1_sources.sha256 constraints/$(TOP).func.sdc tools/synth.tcl tools/tools.mk,$(PARAMETERS)))
$(eval $(call stamp_rule,eco1_change,$(STAMPS)/eco1_synth.sha256 $(STAMPS)/final.sha256 scripts/eco1_patch.py tools/eco1.mk tools/eco1_check.sh))
$(eval $(call stamp_rule,eco1,$(STAMPS)/eco1_change.sha256 $(COMMON_INPUTS) flow/offsets.tcl flow/scan.tcl flow/eco1.tcl flow/eco1_change.tcl))
$(eval $(call stamp_rule,eco1_final,$(STAMPS)/eco1.sha256 scripts/merge_gds.py scripts/eco1_record.py))

eco1-synth: $(ECO1_SYNTH)

$(ECO1_SYNTH): RTL_FILES := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
$(ECO1_SYNTH): $(STAMPS)/eco1_synth.sha256 | $(ECO1_DESIGN)
	$(call synthesize,$(ECO1_DIR)/synth,$(PARAMETERS))

# ============================================================================
# Netlist change
# ============================================================================

# The change is derived from the patched synthesis against the released one,
# and the released netlist with the same edits must prove equal to the
# patched synthesis before the layout is touched. The patched synthesis
# drops one register that the released netlist holds at a constant, which
# leaves a register-by-register proof here without a verdict, so this proof
# matches registers by their settled values. The sign-off command's equiv
# check then proves the layout's netlist register by register.
eco1-change: $(ECO1_CHANGE).tcl

$(ECO1_CHANGE).tcl: $(STAMPS)/eco1_change.sha256 | $(ECO1_SYNTH) $(FINAL).gds
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	python3 scripts/eco1_patch.py $(SYNTH_NETLIST) $(ECO1_SYNTH) $(FINAL).v $(LIBRARY_DIR) \
	  $(FLOW_HOME)/platforms/asap7/lef $@.new $(ECO1_CHANGE)_edited.v > $(dir $@)patch.log 2>&1 \
	  || { cat $(dir $@)patch.log; exit 1; }
	grep -v "^  rewired" $(dir $@)patch.log
	$(ECO1_EQUIV) settled $(ECO1_DIR)/change/equiv $(TOP) $(ECO1_SYNTH) $(ECO1_CHANGE)_edited.v
	mv $@.new $@

# ============================================================================
# Layout change
# ============================================================================

eco1: $(ECO1_FINAL).gds

# The edits on the released routed database: released cells are held while
# the new ones are legalized, and only the touched nets are routed again
$(ECO1_ROUTED).def: LAYOUT_THREADS := 4
$(ECO1_ROUTED).def: $(STAMPS)/eco1.sha256 | $(ECO1_CHANGE).tcl $(CHANGED).def
	mkdir -p $(dir $@)
	FLOW_MODE=func FLOW_CORNER=SS FLOW_IN=$(CHANGED) FLOW_OUT=$(ECO1_ROUTED) \
	  FLOW_CHANGE=$(ECO1_CHANGE).tcl FLOW_CHAINS_BASE=$(PLACED).chains FLOW_CHAINS=$(ECO1_ROUTED).chains \
	  FLOW_RECORD=$(ECO1_ROUTED).edits \
	  $(LAYOUT) -log $(dir $@)log.txt flow/eco1.tcl
	grep -h "^eco1:\|^worst slack" $(dir $@)log.txt
	python3 scripts/eco1_patch.py --compare $(ECO1_ROUTED).v $(ECO1_SYNTH) $(LIBRARY_DIR) $(FLOW_HOME)/platforms/asap7/lef

$(ECO1_FINAL).gds: $(STAMPS)/eco1_final.sha256 | $(ECO1_ROUTED).def
	mkdir -p $(dir $@)
	cp $(ECO1_ROUTED).def $(ECO1_FINAL).def
	cp $(ECO1_ROUTED).v $(ECO1_FINAL).v
	cp $(ECO1_ROUTED).odb $(ECO1_FINAL).odb
	cp $(ECO1_ROUTED).chains $(ECO1_FINAL).chains
	python3 scripts/eco1_record.py $(CHANGED).def $(ECO1_FINAL).def $(ECO1_ROUTED).edits $(dir $@)changes.txt
	python3 scripts/merge_gds.py $(ECO1_FINAL).def $@

# Extracted timing of the ECO layout in each mode at SS and FF
eco1-report: LAYOUT_THREADS := 4
eco1-report: $(ECO1_ROUTED).def
	for mode in func scan_shift; do \
	  for corner in SS FF; do \
	    FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_IN=$(ECO1_ROUTED) $(LAYOUT) \
	      -log $(ECO1_DIR)/route/report_$${mode}_$$corner.txt flow/report.tcl > /dev/null || exit 1; \
	  done; \
	done
	grep -h "^corner\|^worst slack\|^path" $(ECO1_DIR)/route/report_*_SS.txt $(ECO1_DIR)/route/report_*_FF.txt

# ============================================================================
# Decisive run
# ============================================================================

# The release-1.0 layout must come back bit for bit before the ECO applies
release-check: final
	@echo "$(RELEASE_DEF_SHA256)  $(CHANGED).def" | sha256sum --check --status \
	  || { echo "release-check: FAIL: $(CHANGED).def is not the release-1.0 layout"; sha256sum $(CHANGED).def; exit 1; }
	@echo "release-check: $(CHANGED).def is the release-1.0 layout"

# The sign-off command compares a release run with the committed record and
# writes no record in it, so the record comes from this run and the release
# run (make eco1-release) follows once that record is committed
eco1-signoff: release-check
	$(MAKE) eco1
	signoff run $(ECO1_SIGNOFF) --record --out $(BUILD)/signoff/eco1 -j $(SIGNOFF_JOBS)
	$(MAKE) eco1-own-checks

eco1-release: release-check
	$(MAKE) eco1
	signoff run $(ECO1_SIGNOFF) --release --out $(BUILD)/signoff/eco1_release -j $(SIGNOFF_JOBS)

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
                 VIEWS_DIR=$(ECO1_DIR)/views CHECKS_DIR=$(ECO1_DIR)/checks \
                 CHECK_CLOCK_DEF=$(ECO1_DIR)/final/$(TOP).def

eco1-views:
	@test -e $(ECO1_DIR)/final/$(TOP).odb || { echo "eco1-views: no ECO database; run make eco1"; exit 1; }
	$(MAKE) --no-print-directory views $(ECO1_VIEW_VARS)

eco1-views-check:
	$(MAKE) --no-print-directory views-check $(ECO1_VIEW_VARS)

# The picture of the README, from the ECO layout
eco1-picture:
	$(MAKE) --no-print-directory picture FINAL=$(ECO1_DIR)/final/$(TOP)

.DEFAULT_GOAL := $(eco1_default_goal)

endif
