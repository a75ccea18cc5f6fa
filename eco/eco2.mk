# ----------------------------------------------------------------------------
# eco2.mk : ECO 2 on the release-1.1 layout
# ----------------------------------------------------------------------------

ifndef eco2_included
eco2_included := 1

eco2_default_goal := $(.DEFAULT_GOAL)

ECO2_DIR      := $(BUILD)/eco2
ECO2_SRC      := $(ECO2_DIR)/src
ECO2_DESIGN   := $(ECO2_DIR)/design.json
ECO2_PATCHES  := eco/eco1_rtl.patch eco/eco1_bench.patch eco/eco2_rtl.patch eco/eco2_bench.patch \
                 eco/eco2_repair_rtl.patch eco/eco2_repair_bench.patch eco/eco2_mapping_rtl.patch \
                 eco/eco2_mapping_bench.patch eco/eco2_reserved_rtl.patch eco/eco2_reserved_bench.patch
ECO2_SIGNOFF  := signoff/$(TOP)_eco2.toml

# Runs of the slot, framing and reset repairs, each failing on the RTL
# without eco/eco2_repair_rtl.patch (make eco2-bench-unrepaired)
ECO2_REPAIR_RUNS := +test=shared_symbol_cycles +test=cut_whole_ldpc_abort +test=cut_whole_polar_abort \
                    +test=dmp_reset_during_derivation +test=late_check_next_small_ack +test=cut_waiting_tile_abort \
                    +test=config_index_between_beats +test=core_reset_short_pulse +test=release_phase_stall \
                    +test=core_reset_closes_ports

# Slot figure runs of CSI part 2 beside the HARQ-ACK region and CSI part 1,
# as case:slots, each held to 4,600 cycles and failing on the RTL without
# eco/eco2_mapping_rtl.patch (make eco2-bench-unmapped)
ECO2_MAPPING_CASES := slow_shared:4 slow_pair_first,slow_pair_second:4

# Slot figure runs of CSI part 2 beside the reserved REs of a 1-2 bit
# HARQ-ACK and CSI part 1, held to 4,600 and failing on the RTL without
# eco/eco2_reserved_rtl.patch (make eco2-bench-unreserved)
ECO2_RESERVED_HELD := reserved_spread_no_ack_qm4:2 reserved_step_one_qm2:2

# Slot cases of that symbol, compared beat by beat with the model, with
# their figures printed but not bounded
ECO2_RESERVED_CASES := reserved_spread_qm8:2 reserved_spread_no_ack_qm4:2 reserved_step_one_qm2:2 \
                       reserved_csi1_step_one_qm6:2 reserved_csi1_whole_qm4:2 reserved_csi2_spread_qm6:2 \
                       reserved_no_ack_spread_qm2:2 reserved_single_qm8:2 reserved_ack_every_qm8:2

# Directed runs of the twice-patched bench beyond its twelve, in the probe
# wrapper: those of ECO 1 and those of ECO 2
ECO2_RUNS := $(ECO1_RUNS) +test=late_tile_take +test=late_tile_take_control \
             +test=tag_generation_wrap +test=tag_generation_wrap_control +test=tag_generation_wrap_no_reset \
             +test=tag_queue_overrun +test=tag_queue_overrun_control +test=tag_queue_overrun_no_reset \
             +test=turn_unstarted_ahead +test=turn_unstarted_ahead_control \
             +test=illegal_take +test=illegal_take_control \
             +test=contributions +test=config_index +test=stall_limits \
             $(ECO2_REPAIR_RUNS)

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

# The sustained run at the seed that stalled the input for a cycle after
# the first reset (design review DR-30)
ECO2_STALL_SEED := 504697117

# Runs of open review rows, which fail on every release and are kept out of
# the targets above (make eco2-open-runs)
ECO2_OPEN_RUNS := +test=early_stray +test=early_stray_control

# Slot figure runs that miss 4,600 or a segment bound, with the mapping patch
# and without it (make eco2-open-runs)
ECO2_OPEN_CASES := reserved_wide:3 reserved_qm4:3 six_segments_limit:4 reserved_qpsk_ack:4

# Slot figure runs of $(2) in the copy under $(1), each held to 4,600
# unless $(3) is given as none
define eco2_figure_runs
	status=0; \
	for entry in $(2); do \
	  figure_case=$${entry%%:*}; slots=$${entry##*:}; \
	  $(MAKE) --no-print-directory -C $(1) -f $(CURDIR)/tools/bench.mk bench-sim-one BUILD=$(abspath $(1)/..) \
	    TEST="slot_figure +figure_case=$$figure_case +slots=$$slots $(if $(filter none,$(3)),,+slot_bound=4600 )+timeout_us=3000" PROBE=1 \
	    PROBE_BENCH_FILE="$(ECO2_PROBE_DEFINE) tb/uci_demux_probe_tb.sv" || status=1; \
	done; \
	exit $$status
endef

.PHONY: eco2-sources eco2-bench-sim eco2-bench-released eco2-bench-unrepaired eco2-bench-unmapped eco2-bench-unreserved eco2-open-runs \
        eco2-slot-figure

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
	$(MAKE) --no-print-directory -C $(ECO2_SRC) -f $(CURDIR)/tools/bench.mk bench-sim-one BUILD=$(abspath $(ECO2_DIR)) \
	  TEST=workload BENCH_SEED=$(ECO2_STALL_SEED)
	$(call eco2_figure_runs,$(ECO2_SRC),$(ECO2_MAPPING_CASES) $(ECO2_RESERVED_HELD))
	$(call eco2_figure_runs,$(ECO2_SRC),$(ECO2_RESERVED_CASES),none)

# A copy of the locked RTL and bench in $(1) with the patches $(2) applied
define eco2_patched_copy
	rm -rf $(1)
	mkdir -p $(1)/tests/cases
	cp -r rtl tb design.json $(1)/
	cp tests/cases/slot_cases.svh $(1)/tests/cases/
	for patch in $(2); do \
	  patch -d $(1) -p1 --batch --forward < $$patch || exit 1; \
	done
endef

# The same runs on the release-1.1 RTL (release 1.0 with ECO 1's patches and
# ECO 2's bench patch), with a probe wrapper of its own since the release's
# slot state has other names: the failing runs of the ECO's record
ECO2_RELEASED := $(ECO2_DIR)/released

eco2-bench-released:
	$(call eco2_patched_copy,$(ECO2_RELEASED),eco/eco1_rtl.patch eco/eco1_bench.patch eco/eco2_bench.patch)
	$(MAKE) --no-print-directory -C $(ECO2_RELEASED) -f $(CURDIR)/tools/bench.mk bench-sim \
	  BUILD=$(abspath $(ECO2_RELEASED)) PROBE_BENCH_RUNS="$(filter-out $(ECO2_REPAIR_RUNS),$(ECO2_RUNS))" \
	  PROBE_BENCH_FILE="$(ECO2_PROBE_DEFINE) tb/uci_demux_probe_released_tb.sv"; \
	status=$$?; \
	for run in $(patsubst +test=%,%,$(ECO2_INPUT_RUNS)); do \
	  $(MAKE) --no-print-directory -C $(ECO2_RELEASED) -f $(CURDIR)/tools/bench.mk bench-sim-one BUILD=$(abspath $(ECO2_RELEASED)) \
	    TEST=$$run PROBE=1 PROBE_BENCH_FILE="$(ECO2_PROBE_DEFINE) tb/uci_demux_input_probe_tb.sv" PROBE_BENCH_TOP=uci_demux_input_probe_tb || status=1; \
	done; \
	exit $$status

# The bench and the repair runs on the release-1.2 RTL before the repair
# (the ECO 2 bench patches applied, eco/eco2_repair_rtl.patch and
# eco/eco2_mapping_rtl.patch left out):
# the failing runs of the repair's record
ECO2_UNREPAIRED := $(ECO2_DIR)/unrepaired

eco2-bench-unrepaired:
	$(call eco2_patched_copy,$(ECO2_UNREPAIRED),$(filter-out eco/eco2_repair_rtl.patch eco/eco2_mapping_rtl.patch \
	  eco/eco2_reserved_rtl.patch,$(ECO2_PATCHES)))
	$(MAKE) --no-print-directory -C $(ECO2_UNREPAIRED) -f $(CURDIR)/tools/bench.mk bench-sim \
	  BUILD=$(abspath $(ECO2_UNREPAIRED)) PROBE_BENCH_RUNS="$(ECO2_REPAIR_RUNS)" \
	  PROBE_BENCH_FILE="$(ECO2_PROBE_DEFINE) tb/uci_demux_probe_tb.sv"

# The mapping runs on the release-1.2 RTL (every patch but
# eco/eco2_mapping_rtl.patch and eco/eco2_reserved_rtl.patch, which applies
# only on top of it): the failing runs of the mapping's record
ECO2_UNMAPPED := $(ECO2_DIR)/unmapped

eco2-bench-unmapped:
	$(call eco2_patched_copy,$(ECO2_UNMAPPED)/src,$(filter-out eco/eco2_mapping_rtl.patch eco/eco2_reserved_rtl.patch,$(ECO2_PATCHES)))
	$(call eco2_figure_runs,$(ECO2_UNMAPPED)/src,$(ECO2_MAPPING_CASES))

# The held runs of the reserved symbol on the RTL without
# eco/eco2_reserved_rtl.patch: the failing runs of that patch's record
ECO2_UNRESERVED := $(ECO2_DIR)/unreserved

eco2-bench-unreserved:
	$(call eco2_patched_copy,$(ECO2_UNRESERVED)/src,$(filter-out eco/eco2_reserved_rtl.patch,$(ECO2_PATCHES)))
	$(call eco2_figure_runs,$(ECO2_UNRESERVED)/src,$(ECO2_RESERVED_HELD))

# Slot figures beyond the workload kinds (Specification section 5.2): each
# case back to back at the full rate with both decoders ready, as case:slots.
# Every beat is still compared with the model; the figures are printed.
ECO2_FIGURE_CASES := typical:6 heaviest:6 three_400:16 three_400_late:16 six_segments:6 \
                     ack_last_symbol:6 qm6_most_uci:16 qm2_data:10

eco2-slot-figure: $(ECO2_DESIGN)
	for entry in $(ECO2_FIGURE_CASES); do \
	  figure_case=$${entry%%:*}; slots=$${entry##*:}; \
	  $(MAKE) --no-print-directory -C $(ECO2_SRC) -f $(CURDIR)/tools/bench.mk bench-sim-one BUILD=$(abspath $(ECO2_DIR)) \
	    TEST="slot_figure +figure_case=$$figure_case +slots=$$slots +timeout_us=1500" PROBE=1 \
	    PROBE_BENCH_FILE="$(ECO2_PROBE_DEFINE) tb/uci_demux_probe_tb.sv" || exit 1; \
	  grep -h "FIGURE" "$(ECO2_DIR)/bench_sim/test=slot_figure,figure_case=$$figure_case,slots=$$slots,timeout_us=1500.log"; \
	done

# The runs of the open rows, each expected to fail in its case run
eco2-open-runs: $(ECO2_DESIGN)
	for run in $(patsubst +test=%,%,$(ECO2_OPEN_RUNS)); do \
	  $(MAKE) --no-print-directory -C $(ECO2_SRC) -f $(CURDIR)/tools/bench.mk bench-sim-one BUILD=$(abspath $(ECO2_DIR)) \
	    TEST=$$run PROBE=1 PROBE_BENCH_FILE="$(ECO2_PROBE_DEFINE) tb/uci_demux_input_probe_tb.sv" PROBE_BENCH_TOP=uci_demux_input_probe_tb; \
	done
	$(MAKE) --no-print-directory -C $(ECO2_SRC) -f $(CURDIR)/tools/bench.mk bench-sim-one BUILD=$(abspath $(ECO2_DIR)) \
	  TEST=review_abort_order PROBE=1 PROBE_BENCH_FILE="$(ECO2_PROBE_DEFINE) tb/uci_demux_review_tb.sv" PROBE_BENCH_TOP=uci_demux_review_tb; \
	true
	-$(call eco2_figure_runs,$(ECO2_SRC),$(ECO2_OPEN_CASES))

# ============================================================================
# Start check
# ============================================================================

include tools/eco2.mk

# ECO database of release 1.1, as runs eco1_e4 and eco1_r5 built it
ECO1_DEF_SHA256 := 55e1f3c068d15aab69d11c7cafc2c53bca60f20ead503987f07e1921034d25a6

ECO1_BASE    := $(ECO1_DIR)/final/$(TOP)
ECO1_NETLIST := $(ECO1_DIR)/synth/$(TOP).v

.PHONY: eco1-check eco2-synth eco2-change eco2 eco2-report eco2-report-base eco2-layout eco2-signoff eco2-release eco2-except \
        eco2-own-checks eco2-reset-xcheck eco2-views eco2-views-check eco2-picture

# The release-1.1 layout must be the one that was signed off before ECO 2
# reads it; it is never rebuilt here
eco1-check:
	@test -e $(ECO1_BASE).odb -a -e $(ECO1_BASE).v -a -e $(ECO1_BASE).chains -a -e $(ECO1_DIR)/final/changes.txt \
	  -a -e $(ECO1_NETLIST) || { echo "eco1-check: FAIL: the release-1.1 database under $(ECO1_DIR) is incomplete"; exit 1; }
	@echo "$(ECO1_DEF_SHA256)  $(ECO1_BASE).def" | sha256sum --check --status \
	  || { echo "eco1-check: FAIL: $(ECO1_BASE).def is not the release-1.1 layout"; sha256sum $(ECO1_BASE).def; exit 1; }
	@echo "eco1-check: $(ECO1_BASE).def is the release-1.1 layout"

# ============================================================================
# Synthesis of the twice-patched RTL
# ============================================================================

ECO2_SYNTH   := $(ECO2_DIR)/synth/$(TOP).v
ECO2_CHANGE  := $(ECO2_DIR)/change/$(TOP)
ECO2_ROUTED  := $(ECO2_DIR)/route/$(TOP)
ECO2_FINAL   := $(ECO2_DIR)/final/$(TOP)
ECO2_REPORTS := $(ECO2_DIR)/report

# The synthesis reads only the patched RTL, so a change of the bench alone
# leaves it and the layout as they are
$(eval $(call stamp_rule,eco2_synth,$(RTL_FILES) eco/eco1_rtl.patch eco/eco2_rtl.patch eco/eco2_repair_rtl.patch eco/eco2_mapping_rtl.patch eco/eco2_reserved_rtl.patch design.json constraints/$(TOP).func.sdc tools/synth.tcl tools/tools.mk,$(PARAMETERS)))
$(eval $(call stamp_rule,eco2_change,$(STAMPS)/eco2_synth.sha256 $(ECO1_NETLIST) $(ECO1_BASE).v scripts/eco2_patch.py scripts/eco2_pair.py tools/eco2.mk tools/eco2_check.sh tools/eco2_points.sh tools/equivalence_job.sh tools/equivalence_netlist.py))
$(eval $(call stamp_rule,eco2,$(STAMPS)/eco2_change.sha256 $(COMMON_INPUTS) constraints/$(TOP).scan_shift.sdc flow/offsets.tcl flow/scan.tcl flow/eco2.tcl flow/eco2_change.tcl flow/eco2_touched.tcl flow/eco2_hold.tcl flow/eco2_keep.tcl))
$(eval $(call stamp_rule,eco2_final,$(STAMPS)/eco2.sha256 scripts/merge_gds.py scripts/eco2_record.py))

eco2-synth: $(ECO2_SYNTH)

$(ECO2_SYNTH): RTL_FILES := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
$(ECO2_SYNTH): SYNTH_THREADS := 4
$(ECO2_SYNTH): $(STAMPS)/eco2_synth.sha256 | $(ECO2_DESIGN)
	$(call synthesize,$(ECO2_DIR)/synth,$(PARAMETERS))

# ============================================================================
# Netlist change
# ============================================================================

# The changed endpoints come from the twice-patched synthesis against the
# release-1.1 one, listed by a register-by-register comparison. The edits are made on the release-1.1 layout's netlist,
# whose gates and nets carry other names than either synthesis (ECO 1's own
# are eco1_*), and that edited netlist must prove equal to the twice-patched
# synthesis before the layout is touched.
eco2-change: $(ECO2_CHANGE).tcl

$(ECO2_CHANGE).tcl: $(STAMPS)/eco2_change.sha256 | eco1-check $(ECO2_SYNTH)
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	$(ECO2_POINTS) $(ECO2_DIR)/change/points $(TOP) $(ECO1_NETLIST) $(ECO2_SYNTH) $(ECO2_CHANGE)_points.txt
	python3 scripts/eco2_patch.py $(ECO1_NETLIST) $(ECO2_SYNTH) $(ECO1_BASE).v $(ECO2_CHANGE)_points.txt $(LIBRARY_DIR) \
	  $(FLOW_HOME)/platforms/asap7/lef $@.new $(ECO2_CHANGE)_edited.v > $(dir $@)patch.log 2>&1 \
	  || { grep -v "^  rewired\|^  changed\|^  added" $(dir $@)patch.log; exit 1; }
	grep -v "^  rewired\|^  changed\|^  added" $(dir $@)patch.log
	$(ECO2_EQUIV) settled $(ECO2_DIR)/change/equiv $(TOP) $(ECO2_SYNTH) $(ECO2_CHANGE)_edited.v
	mv $@.new $@

# ============================================================================
# Layout change
# ============================================================================

eco2: $(ECO2_FINAL).gds

# Released cells, ECO 1's included, are locked while the new ones are
# legalized; the touched paths are repaired and padded for hold, and only
# the touched nets are routed again. The shift session pads the scan links
# that only the shift mode times. The layout's netlist is then simulated
# and proved against the twice-patched synthesis, since the layout stage
# picks the reset taps by timing among equal nets.
$(ECO2_ROUTED).def: LAYOUT_THREADS := 4
$(ECO2_ROUTED).def: $(STAMPS)/eco2.sha256 | eco1-check $(ECO2_CHANGE).tcl
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	FLOW_MODE=func FLOW_IN=$(ECO1_BASE) FLOW_OUT=$(ECO2_DIR)/route/func FLOW_CHANGE=$(ECO2_CHANGE).tcl \
	  FLOW_CHAINS_BASE=$(ECO1_BASE).chains FLOW_CHAINS=$(ECO2_ROUTED).chains FLOW_RECORD=$(ECO2_ROUTED).edits \
	  FLOW_TOUCHED="$(ECO1_DIR)/final/changes.txt" \
	  $(LAYOUT) -log $(dir $@)log_func.txt flow/eco2.tcl
	FLOW_MODE=scan_shift FLOW_IN=$(ECO2_DIR)/route/func/routed FLOW_OUT=$(ECO2_DIR)/route/scan_shift \
	  FLOW_RECORD=$(ECO2_ROUTED).edits FLOW_TOUCHED="$(ECO1_DIR)/final/changes.txt $(ECO2_ROUTED).edits" \
	  FLOW_BOUNDED=$(ECO2_DIR)/route/func/bounded_nets.txt \
	  $(LAYOUT) -log $(dir $@)log_scan_shift.txt flow/eco2.tcl
	cp $(ECO2_DIR)/route/scan_shift/routed.odb $(ECO2_ROUTED).odb
	cp $(ECO2_DIR)/route/scan_shift/routed.def $(ECO2_ROUTED).def
	cp $(ECO2_DIR)/route/scan_shift/routed.v $(ECO2_ROUTED).v
	grep -h "^eco2:\|^hold pad\|^worst slack" $(dir $@)log_func.txt $(dir $@)log_scan_shift.txt
	python3 scripts/eco2_patch.py --compare $(ECO2_ROUTED).v $(ECO2_SYNTH) $(LIBRARY_DIR) $(FLOW_HOME)/platforms/asap7/lef
	$(ECO2_EQUIV) settled $(ECO2_DIR)/route/equiv $(TOP) $(ECO2_SYNTH) $(ECO2_ROUTED).v

$(ECO2_FINAL).gds: $(STAMPS)/eco2_final.sha256 | $(ECO2_ROUTED).def
	mkdir -p $(dir $@)
	cp $(ECO2_ROUTED).def $(ECO2_FINAL).def
	cp $(ECO2_ROUTED).v $(ECO2_FINAL).v
	cp $(ECO2_ROUTED).odb $(ECO2_FINAL).odb
	cp $(ECO2_ROUTED).chains $(ECO2_FINAL).chains
	python3 scripts/eco2_record.py $(ECO1_BASE).def $(ECO2_FINAL).def $(ECO2_ROUTED).edits $(dir $@)changes.txt
	python3 scripts/merge_gds.py $(ECO2_FINAL).def $@
	sha256sum $(ECO2_FINAL).def

# The frozen check's exceptions are the released cells that the layout stage
# removed; the configuration is rewritten and must then be committed
eco2-except: $(ECO2_FINAL).gds
	python3 scripts/eco2_except.py $(dir $(ECO2_FINAL))changes.txt $(ECO2_SIGNOFF)

# ============================================================================
# Reports
# ============================================================================

# Extracted timing in each mode at SS and FF, the worst hold at FF of each
# clock group, the bounded reset paths, and every hold end under the margin
# with the ECO that touched its path. eco2-report-base does the same on the
# release-1.1 layout.
ECO2_REPORT_TOUCHED = $(ECO1_DIR)/final/changes.txt $(ECO2_ROUTED).edits

define eco2_report
	mkdir -p $(2)
	for mode in func scan_shift; do \
	  for corner in SS FF; do \
	    FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_IN=$(1) FLOW_TOUCHED="$(3)" $(LAYOUT) \
	      -log $(2)/report_$${mode}_$$corner.txt flow/eco2_report.tcl > /dev/null || exit 1; \
	  done; \
	done
	grep -h "^corner\|^worst slack\|^path\|^hold group\|^bounded\|^hold end\|^transition" \
	  $(2)/report_*_SS.txt $(2)/report_*_FF.txt
endef

eco2-report: LAYOUT_THREADS := 4
eco2-report: $(ECO2_FINAL).gds
	$(call eco2_report,$(ECO2_FINAL),$(ECO2_REPORTS),$(ECO2_REPORT_TOUCHED))

eco2-report-base: LAYOUT_THREADS := 4
eco2-report-base: eco1-check
	$(call eco2_report,$(ECO1_BASE),$(ECO2_DIR)/report_base,$(ECO1_DIR)/final/changes.txt)

# ============================================================================
# Decisive run
# ============================================================================

# The sign-off command compares a release run with the committed record and
# writes no record in it, so the record comes from this run and the release
# run (make eco2-release) follows once that record is committed
# Release 1.0 is rebuilt and checked by its DEF hash, ECO 1 is applied and
# checked by its own, and then ECO 2 is applied
eco2-layout: release-check
	$(MAKE) eco1
	$(MAKE) eco1-check
	$(MAKE) eco2

eco2-signoff: eco2-layout
	signoff run $(ECO2_SIGNOFF) --record --out $(BUILD)/signoff/eco2 -j $(SIGNOFF_JOBS)
	$(MAKE) eco2-own-checks

eco2-release: eco2-layout
	signoff run $(ECO2_SIGNOFF) --release --out $(BUILD)/signoff/eco2_release -j $(SIGNOFF_JOBS)

# The closure run's own checks on the ECO 2 layout and the twice-patched RTL
eco2-own-checks: eco2-reset-xcheck
	$(MAKE) --no-print-directory own-checks \
	  OWN_CHECKS="check-clocks check-cells scan-shift reset-xcheck-netlist" \
	  CHECKS_DIR=$(ECO2_DIR)/checks \
	  CHECK_CLOCK_DEF=$(ECO2_DIR)/final/$(TOP).def CHECK_CELL_DEF=$(ECO2_DIR)/final/$(TOP).def \
	  CHECK_NETLIST=$(ECO2_DIR)/final/$(TOP).v CHECK_CHAINS=$(ECO2_DIR)/final/$(TOP).chains \
	  CHECK_SYNTH=$(ECO2_DIR)/synth/$(TOP).v

eco2-reset-xcheck: $(ECO2_DESIGN)
	XCHECK_SIMULATOR="$(XCHECK_SIMULATOR)" python3 $(ECO2_SRC)/scripts/reset_xcheck.py \
	  --out $(ECO2_DIR)/checks/xcheck

# ============================================================================
# Hand-off views
# ============================================================================

ECO2_VIEW_VARS = FINAL=$(ECO2_DIR)/final/$(TOP) CHANGED=$(ECO2_DIR)/final/$(TOP) \
                 VIEWS_DIR=$(ECO2_DIR)/views CHECKS_DIR=$(ECO2_DIR)/checks \
                 CHECK_CLOCK_DEF=$(ECO2_DIR)/final/$(TOP).def

eco2-views:
	@test -e $(ECO2_DIR)/final/$(TOP).odb || { echo "eco2-views: no ECO 2 database; run make eco2"; exit 1; }
	$(MAKE) --no-print-directory views $(ECO2_VIEW_VARS)

eco2-views-check:
	$(MAKE) --no-print-directory views-check $(ECO2_VIEW_VARS)

# The picture of the README, from the ECO 2 layout
eco2-picture:
	$(MAKE) --no-print-directory picture FINAL=$(ECO2_DIR)/final/$(TOP)

.DEFAULT_GOAL := $(eco2_default_goal)

endif
