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

LIBRARY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS   = $(foreach vt,LVT RVT SLVT,$(filter-out %250407.lib.gz,\
                 $(wildcard $(LIBRARY_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
               $(LIBRARY_DIR)/fakeram_256x128.lib $(LIBRARY_DIR)/fakeram7_64x256.lib

include tools/tools.mk

SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN     := $(BUILD)/floorplan/$(TOP)
PLACED        := $(BUILD)/place/$(TOP)
CLOCKED       := $(BUILD)/cts/$(TOP)
ROUTED        := $(BUILD)/route/$(TOP)
FINAL         := $(BUILD)/final/$(TOP)
FLOW_SCRIPTS  := $(wildcard flow/*.tcl)

.PHONY: all synth floorplan place cts route final eco counts equiv early check-floorplan \
        test-check-floorplan picture ci signoff clean

all: final

# ============================================================================
# Synthesis
# ============================================================================

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) constraints/$(TOP).func.sdc tools/synth.tcl design.json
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
route: $(ROUTED).def
final: $(FINAL).gds

$(FLOORPLAN).odb: $(SYNTH_NETLIST) $(FLOW_SCRIPTS) constraints/$(TOP).func.sdc
	mkdir -p $(dir $@)
	FLOW_NETLIST=$< FLOW_OUT=$(FLOORPLAN) $(LAYOUT) -log $(dir $@)log.txt flow/floorplan.tcl

$(PLACED).def: $(FLOORPLAN).odb $(FLOW_SCRIPTS)
	mkdir -p $(dir $@)
	FLOW_IN=$(FLOORPLAN) FLOW_OUT=$(PLACED) $(LAYOUT) -log $(dir $@)log.txt flow/place.tcl

$(CLOCKED).def: $(PLACED).def $(FLOW_SCRIPTS)
	mkdir -p $(dir $@)
	FLOW_IN=$(PLACED) FLOW_OUT=$(CLOCKED) $(LAYOUT) -log $(dir $@)log.txt flow/clock.tcl

$(ROUTED).def: $(CLOCKED).def $(FLOW_SCRIPTS)
	mkdir -p $(dir $@)
	FLOW_IN=$(CLOCKED) FLOW_OUT=$(ROUTED) $(LAYOUT) -log $(dir $@)log.txt flow/route.tcl

$(FINAL).gds: $(ROUTED).def scripts/merge_gds.py
	mkdir -p $(dir $@)
	cp $(ROUTED).def $(FINAL).def
	python3 scripts/merge_gds.py $(FINAL).def $@

# A change on the routed database: make eco ECO=eco/NAME.tcl
eco: $(ROUTED).def
	test -n "$(ECO)"
	mkdir -p $(BUILD)/eco
	FLOW_IN=$(ROUTED) FLOW_OUT=$(BUILD)/eco/$(TOP) FLOW_ECO=$(ECO) $(LAYOUT) -log $(BUILD)/eco/log.txt flow/eco.tcl

# ============================================================================
# Checks
# ============================================================================

equiv: $(PLACED).def
	$(call prove_equivalent,$(PLACED).v,$(BUILD)/equiv)

early: $(PLACED).def
	signoff run $(SIGNOFF) --early $(PLACED).def

check-floorplan: $(PLACED).def
	python3 scripts/check_floorplan.py $(PLACED).def --chains $(PLACED).chains

test-check-floorplan:
	python3 scripts/check_floorplan.py --self-test

picture: $(PLACED).def
	mkdir -p doc
	QT_QPA_PLATFORM=offscreen DEF=$(PLACED).def IMAGE=doc/layout_placed.png \
	  openroad -exit -no_init -no_splash scripts/picture.tcl > $(BUILD)/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/picture.log; exit 1; }

ci: test-check-floorplan
	signoff run $(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/ci-function
	$(MAKE) place
	$(MAKE) -j3 --output-sync check-floorplan equiv early

signoff: final
	signoff run $(SIGNOFF)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/counts $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts \
	       $(BUILD)/route $(BUILD)/final $(BUILD)/equiv
