# ----------------------------------------------------------------------------
# Makefile : build, layout and checks of uci_demux
# ----------------------------------------------------------------------------

TOP        := uci_demux
BUILD      := build
ifndef RTL_FILES
RTL_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
PARAMETERS ?=
SIGNOFF    := signoff/$(TOP).toml
# A whole sign-off run takes about 36 GB at four jobs; eight ran out of memory
SIGNOFF_JOBS ?= 4

LIBRARY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS   = $(foreach vt,LVT RVT SLVT,$(filter-out %250407.lib.gz,\
                 $(wildcard $(LIBRARY_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
               $(LIBRARY_DIR)/fakeram_256x128.lib $(LIBRARY_DIR)/fakeram7_64x256.lib

include tools/tools.mk

SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN     := $(BUILD)/floorplan/$(TOP)
PLACED        := $(BUILD)/place/$(TOP)
CLOCKED       := $(BUILD)/cts/$(TOP)
SHIFTED       := $(BUILD)/shift/$(TOP)
ROUTED        := $(BUILD)/route/$(TOP)
CHANGED       := $(BUILD)/eco/$(TOP)
FINAL         := $(BUILD)/final/$(TOP)
STAMPS        := $(BUILD)/stamps

# Checks of the project's own, added by scripts/checks.mk when present
CHECK_TARGETS :=
-include scripts/checks.mk
-include tools/bench.mk
-include scripts/views.mk

.PHONY: all synth floorplan place cts shift route final eco counts equiv equiv-rtl equiv-layout test-equiv early check-floorplan ci-newest ci-older \
        test-check-floorplan picture report ci signoff signoff-timing clean FORCE

all: final

# ============================================================================
# Content stamps
# ============================================================================

# A stage reruns when the content of its inputs changes, never for a date
# alone, so a fresh clone and a touched file behave the same. Each stage
# depends on a stamp holding the hash of its inputs and of the stamp of the
# stage before; the stamp file is rewritten only when that hash changes.
# $(1) stage, $(2) input files, $(3) settings given on the command line
define stamp_rule
$(STAMPS)/$(1).sha256: FORCE $(filter $(STAMPS)/%,$(2))
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

COMMON_INPUTS := flow/setup.tcl flow/settings.tcl constraints/$(TOP).func.sdc tools/tools.mk

$(eval $(call stamp_rule,synth,$(RTL_FILES) constraints/$(TOP).func.sdc tools/synth.tcl tools/tools.mk design.json,$(PARAMETERS)))
$(eval $(call stamp_rule,floorplan,$(STAMPS)/synth.sha256 $(COMMON_INPUTS) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl))
$(eval $(call stamp_rule,place,$(STAMPS)/floorplan.sha256 $(COMMON_INPUTS) flow/place.tcl flow/scan.tcl flow/offsets.tcl))
$(eval $(call stamp_rule,cts,$(STAMPS)/place.sha256 $(COMMON_INPUTS) flow/clock.tcl flow/offsets.tcl))
$(eval $(call stamp_rule,shift,$(STAMPS)/cts.sha256 $(COMMON_INPUTS) constraints/$(TOP).scan_shift.sdc flow/shift.tcl))
$(eval $(call stamp_rule,route,$(STAMPS)/shift.sha256 $(COMMON_INPUTS) flow/route.tcl))
$(eval $(call stamp_rule,eco,$(STAMPS)/route.sha256 $(COMMON_INPUTS) constraints/$(TOP).scan_shift.sdc flow/eco.tcl flow/eco_tight.tcl flow/eco_shift_hold.tcl))
$(eval $(call stamp_rule,final,$(STAMPS)/eco.sha256 scripts/merge_gds.py))

# ============================================================================
# Synthesis
# ============================================================================

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	$(call synthesize,$(BUILD)/synth,$(PARAMETERS))

# Trial sizes: one synthesis for each legal fetch width
counts:
	for width in 3 4 5 6; do \
	  $(MAKE) --no-print-directory count-$$width || exit 1; \
	done

count-%:
	$(call synthesize,$(BUILD)/counts/fetch_$*,FETCH_WIDTH=$*)

# ============================================================================
# Layout
# ============================================================================

floorplan: $(FLOORPLAN).odb
place: $(PLACED).def
cts: $(CLOCKED).def
shift: $(SHIFTED).def
route: $(ROUTED).def
eco: $(CHANGED).def
final: $(FINAL).gds

# Each stage waits for the one before (order only) and reruns by its stamp
$(FLOORPLAN).odb: $(STAMPS)/floorplan.sha256 | $(SYNTH_NETLIST)
	mkdir -p $(dir $@)
	FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_OUT=$(FLOORPLAN) $(LAYOUT) -log $(dir $@)log.txt flow/floorplan.tcl

$(PLACED).def: $(STAMPS)/place.sha256 | $(FLOORPLAN).odb
	mkdir -p $(dir $@)
	FLOW_IN=$(FLOORPLAN) FLOW_OUT=$(PLACED) $(LAYOUT) -log $(dir $@)log.txt flow/place.tcl

$(CLOCKED).def: $(STAMPS)/cts.sha256 | $(PLACED).def
	mkdir -p $(dir $@)
	FLOW_IN=$(PLACED) FLOW_OUT=$(CLOCKED) $(LAYOUT) -log $(dir $@)log.txt flow/clock.tcl

$(SHIFTED).def: $(STAMPS)/shift.sha256 | $(CLOCKED).def
	mkdir -p $(dir $@)
	FLOW_IN=$(CLOCKED) FLOW_OUT=$(SHIFTED) $(LAYOUT) -log $(dir $@)log.txt flow/shift.tcl

$(ROUTED).def: $(STAMPS)/route.sha256 | $(SHIFTED).def
	mkdir -p $(dir $@)
	FLOW_IN=$(SHIFTED) FLOW_OUT=$(ROUTED) $(LAYOUT) -log $(dir $@)log.txt flow/route.tcl

# Scan shift hold on the routed wires, first at SS, then at FF; setup
# slack in func is taken at SS
$(CHANGED).def: $(STAMPS)/eco.sha256 | $(ROUTED).def
	mkdir -p $(dir $@)
	FLOW_CORNER=SS FLOW_IN=$(ROUTED) FLOW_OUT=$(dir $@)tight_SS.txt \
	  $(LAYOUT) -log $(dir $@)tight_SS.log flow/eco_tight.tcl
	FLOW_MODE=scan_shift FLOW_CORNER=SS FLOW_IN=$(ROUTED) FLOW_OUT=$(CHANGED)_SS FLOW_ECO=flow/eco_shift_hold.tcl \
	  FLOW_TIGHT=$(dir $@)tight_SS.txt $(LAYOUT) -log $(dir $@)log_SS.txt flow/eco.tcl
	FLOW_MODE=scan_shift FLOW_CORNER=FF FLOW_IN=$(CHANGED)_SS FLOW_OUT=$(CHANGED) FLOW_ECO=flow/eco_shift_hold.tcl \
	  FLOW_TIGHT=$(dir $@)tight_SS.txt $(LAYOUT) -log $(dir $@)log_FF.txt flow/eco.tcl
	grep -h "^shift hold" $(dir $@)log_SS.txt $(dir $@)log_FF.txt

$(FINAL).gds: $(STAMPS)/final.sha256 | $(CHANGED).def
	mkdir -p $(dir $@)
	cp $(CHANGED).def $(FINAL).def
	cp $(CHANGED).v $(FINAL).v
	python3 scripts/merge_gds.py $(FINAL).def $@

# ============================================================================
# Checks
# ============================================================================

# Equivalence: the RTL against the synthesized netlist, then that netlist
# against the placed one, register by register
EQUIV = EQUIV_LIBS="$(EQUIV_LIBS)" tools/equivalence_check.sh

equiv: equiv-rtl equiv-layout

equiv-rtl: $(SYNTH_NETLIST)
	$(EQUIV) rtl $(BUILD)/equiv/rtl $(TOP) $(SYNTH_NETLIST) $(BUILD)/synth/stages $(RTL_FILES)

equiv-layout: $(PLACED).def
	$(EQUIV) layout $(BUILD)/equiv/layout $(TOP) $(SYNTH_NETLIST) $(PLACED).v

# One inverted gate in a copy of the placed netlist has to be found
test-equiv: $(PLACED).def
	mkdir -p $(BUILD)/equiv
	python3 tests/cases/equivalence/invert_gate.py $(PLACED).v $(BUILD)/equiv/wrong.v
	EQUIV_EXPECT=difference $(EQUIV) layout $(BUILD)/equiv/wrong $(TOP) $(SYNTH_NETLIST) $(BUILD)/equiv/wrong.v

early: $(PLACED).def
	signoff run $(SIGNOFF) --early $(PLACED).def

check-floorplan: $(PLACED).def
	python3 scripts/check_floorplan.py $(PLACED).def --chains $(PLACED).chains

test-check-floorplan:
	python3 scripts/check_floorplan.py --self-test

# Cells and macros of the routed block, scaled down for the README
picture: $(FINAL).gds
	mkdir -p doc
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL).def IMAGE=$(BUILD)/layout_full.png \
	  openroad -exit -no_init -no_splash scripts/picture.tcl > $(BUILD)/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/picture.log; exit 1; }
	convert $(BUILD)/layout_full.png -resize 60% -colors 64 doc/layout.png

# Extracted timing of the routed layout in each mode at SS and FF, with the
# worst three paths of each clock group
report: $(CHANGED).def
	for mode in func scan_shift; do \
	  for corner in SS FF; do \
	    FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_IN=$(CHANGED) $(LAYOUT) \
	      -log $(BUILD)/eco/report_$${mode}_$$corner.txt flow/report.tcl > /dev/null || exit 1; \
	  done; \
	done
	grep -h "^corner\|^worst slack\|^path" $(BUILD)/eco/report_*_SS.txt $(BUILD)/eco/report_*_FF.txt

# Coverage and mutants run on the newest release's copy, the design being
# handed over, beside the function checks of the older releases and the
# placement checks
ci: test-check-floorplan own-checks-self-test views-self-test bench-sim eco1-bench-sim eco2-bench-sim
	$(MAKE) -j2 --output-sync ci-newest ci-older

ci-newest:
	signoff run $(ECO2_SIGNOFF) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci-eco2-function

ci-older:
	signoff run $(SIGNOFF) --only lock,design,bench -j 4 --out $(BUILD)/signoff/ci-function
	signoff run $(ECO1_SIGNOFF) --only lock,design,bench -j 4 --out $(BUILD)/signoff/ci-eco1-function
	$(MAKE) place
	$(MAKE) -j4 --output-sync check-floorplan equiv test-equiv early

# Every level from the checkout to GDS, then the sign-off command and the
# project's own checks; a missing check fails.
signoff: final
	signoff run $(SIGNOFF) --record --out $(BUILD)/signoff/full -j $(SIGNOFF_JOBS)
	@test -n "$(strip $(CHECK_TARGETS))" || { echo "signoff: scripts/checks.mk defines no checks"; exit 1; }
	$(MAKE) $(CHECK_TARGETS)

signoff-timing: final
	signoff run $(SIGNOFF) --only slack,electrical --out $(BUILD)/signoff/timing -j $(SIGNOFF_JOBS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/counts $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/shift \
	       $(BUILD)/route $(BUILD)/eco $(BUILD)/final $(BUILD)/equiv $(STAMPS)
-include eco/eco1.mk
-include eco/eco2.mk
