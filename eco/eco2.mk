# ----------------------------------------------------------------------------
# eco2.mk : ECO 2 on the release-1.1 layout
# ----------------------------------------------------------------------------

ifndef eco2_included
eco2_included := 1

eco2_default_goal := $(.DEFAULT_GOAL)

ECO2_DIR      := $(BUILD)/eco2
ECO2_SRC      := $(ECO2_DIR)/src
ECO2_DESIGN   := $(ECO2_DIR)/design.json
ECO2_PATCHES  := eco/eco1_rtl.patch eco/eco1_bench.patch eco/eco2_rtl.patch eco/eco2_bench.patch
ECO2_SIGNOFF  := signoff/$(TOP)_eco2.toml

# Directed runs of the twice-patched bench beyond its twelve, in the probe
# wrapper: those of ECO 1 and those of ECO 2
ECO2_RUNS := $(ECO1_RUNS) +test=late_tile_take +test=late_tile_take_control \
             +test=tag_generation_wrap +test=tag_generation_wrap_control +test=tag_generation_wrap_no_reset \
             +test=tag_queue_overrun +test=tag_queue_overrun_control +test=tag_queue_overrun_no_reset \
             +test=turn_unstarted_ahead +test=turn_unstarted_ahead_control \
             +test=illegal_take +test=illegal_take_control \
             +test=contributions +test=config_index +test=stall_limits

# The bench compiles the runs that sample the design only with a wrapper,
# since they would multiply the compile time of the sign-off bench
ECO2_PROBE_DEFINE := +define+PROBE_RUNS

# Sweeps of the review of the corrected rule, in a wrapper of their own that
# reads the twice-patched RTL: a reset in each cycle around every release and
# take, with either port, both or neither stalled
ECO2_REVIEW_RUNS := +test=review_ldpc +test=review_polar +test=review_both +test=review_ready \
                    +test=review_hold_workload

# Early forwarding against the length of the slot before and into the last
# derivation cycle, in a wrapper that samples only the input side, on every
# release
ECO2_INPUT_RUNS := +test=early_count +test=early_count_control +test=early_shorter +test=early_shorter_control \
                   +test=early_check_edge +test=early_check_edge_control

# Runs of open review rows, which fail on every release and are kept out of
# the targets above (make eco2-open-runs)
ECO2_OPEN_RUNS := +test=early_stray +test=early_stray_control

.PHONY: eco2-sources eco2-bench-sim eco2-bench-released eco2-open-runs

# ============================================================================
# Twice-patched copy
# ============================================================================

ECO2_SOURCE_INPUTS := $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/* tests/xcheck/*)) design.json tests/cases/slot_cases.svh \
                      $(ECO2_PATCHES) scripts/eco1_design.py scripts/reset_xcheck.py

$(eval $(call stamp_rule,eco2_sources,$(ECO2_SOURCE_INPUTS)))

eco2-sources: $(ECO2_DESIGN)

# The locked RTL and bench are copied, ECO 1's patches are applied and then
# ECO 2's; a hunk that fails stops
$(ECO2_DESIGN): $(STAMPS)/eco2_sources.sha256
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/scripts $(ECO2_SRC)/tests/cases
	cp -r rtl tb design.json $(ECO2_SRC)/
	cp scripts/reset_xcheck.py $(ECO2_SRC)/scripts/
	cp -r tests/xcheck $(ECO2_SRC)/tests/
	cp tests/cases/slot_cases.svh $(ECO2_SRC)/tests/cases/
	for patch in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SRC) -p1 --batch --forward < $$patch || exit 1; \
	done
	python3 scripts/eco1_design.py $(ECO2_SRC) $@

# The twice-patched bench's runs, with the directed runs in the probe wrapper
eco2-bench-sim: $(ECO2_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO2_SRC) -f $(CURDIR)/tools/bench.mk bench-sim \
	  BUILD=$(abspath $(ECO2_DIR)) PROBE_BENCH_RUNS="$(ECO2_RUNS)" \
	  PROBE_BENCH_FILE="$(ECO2_PROBE_DEFINE) tb/uci_demux_probe_tb.sv"
	for run in $(patsubst +test=%,%,$(ECO2_REVIEW_RUNS)); do \
	  $(MAKE) --no-print-directory -C $(ECO2_SRC) -f $(CURDIR)/tools/bench.mk bench-sim-one BUILD=$(abspath $(ECO2_DIR)) \
	    TEST=$$run PROBE=1 PROBE_BENCH_FILE="$(ECO2_PROBE_DEFINE) tb/uci_demux_review_tb.sv" PROBE_BENCH_TOP=uci_demux_review_tb || exit 1; \
	done
	for run in $(patsubst +test=%,%,$(ECO2_INPUT_RUNS)); do \
	  $(MAKE) --no-print-directory -C $(ECO2_SRC) -f $(CURDIR)/tools/bench.mk bench-sim-one BUILD=$(abspath $(ECO2_DIR)) \
	    TEST=$$run PROBE=1 PROBE_BENCH_FILE="$(ECO2_PROBE_DEFINE) tb/uci_demux_input_probe_tb.sv" PROBE_BENCH_TOP=uci_demux_input_probe_tb || exit 1; \
	done

# The same runs on the release-1.1 RTL (release 1.0 with ECO 1's patches and
# ECO 2's bench patch), with a probe wrapper of its own since the release's
# slot state has other names: the failing runs of the ECO's record
ECO2_RELEASED := $(ECO2_DIR)/released

eco2-bench-released:
	rm -rf $(ECO2_RELEASED)
	mkdir -p $(ECO2_RELEASED)/tests/cases
	cp -r rtl tb design.json $(ECO2_RELEASED)/
	cp tests/cases/slot_cases.svh $(ECO2_RELEASED)/tests/cases/
	for patch in eco/eco1_rtl.patch eco/eco1_bench.patch eco/eco2_bench.patch; do \
	  patch -d $(ECO2_RELEASED) -p1 --batch --forward < $$patch || exit 1; \
	done
	$(MAKE) --no-print-directory -C $(ECO2_RELEASED) -f $(CURDIR)/tools/bench.mk bench-sim \
	  BUILD=$(abspath $(ECO2_RELEASED)) PROBE_BENCH_RUNS="$(ECO2_RUNS)" \
	  PROBE_BENCH_FILE="$(ECO2_PROBE_DEFINE) tb/uci_demux_probe_released_tb.sv"; \
	status=$$?; \
	for run in $(patsubst +test=%,%,$(ECO2_INPUT_RUNS)); do \
	  $(MAKE) --no-print-directory -C $(ECO2_RELEASED) -f $(CURDIR)/tools/bench.mk bench-sim-one BUILD=$(abspath $(ECO2_RELEASED)) \
	    TEST=$$run PROBE=1 PROBE_BENCH_FILE="$(ECO2_PROBE_DEFINE) tb/uci_demux_input_probe_tb.sv" PROBE_BENCH_TOP=uci_demux_input_probe_tb || status=1; \
	done; \
	exit $$status

# The runs of the open rows, each expected to fail in its case run
eco2-open-runs: $(ECO2_DESIGN)
	for run in $(patsubst +test=%,%,$(ECO2_OPEN_RUNS)); do \
	  $(MAKE) --no-print-directory -C $(ECO2_SRC) -f $(CURDIR)/tools/bench.mk bench-sim-one BUILD=$(abspath $(ECO2_DIR)) \
	    TEST=$$run PROBE=1 PROBE_BENCH_FILE="$(ECO2_PROBE_DEFINE) tb/uci_demux_input_probe_tb.sv" PROBE_BENCH_TOP=uci_demux_input_probe_tb; \
	done
	$(MAKE) --no-print-directory -C $(ECO2_SRC) -f $(CURDIR)/tools/bench.mk bench-sim-one BUILD=$(abspath $(ECO2_DIR)) \
	  TEST=review_abort_order PROBE=1 PROBE_BENCH_FILE="$(ECO2_PROBE_DEFINE) tb/uci_demux_review_tb.sv" PROBE_BENCH_TOP=uci_demux_review_tb; \
	$(MAKE) --no-print-directory -C $(ECO2_SRC) -f $(CURDIR)/tools/bench.mk bench-sim-one BUILD=$(abspath $(ECO2_DIR)) \
	  TEST=workload BENCH_SEED=504697117; true

.DEFAULT_GOAL := $(eco2_default_goal)

endif
