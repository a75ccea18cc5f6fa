# ----------------------------------------------------------------------------
# tools.mk : commands of synthesis, layout, simulation and equivalence
# ----------------------------------------------------------------------------

SYNTHESIS_TOOL   := gatesyn
LAYOUT_TOOL      := laypnr
EQUIVALENCE_TOOL := eqcheck
SIMULATION_TOOL  := poppy

LAYOUT_THREADS   ?= 8
SYNTH_THREADS    ?= 8

# Layout: one script per stage, OpenROAD commands
LAYOUT = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(LAYOUT_THREADS)

# Synthesis: $(1) output folder, $(2) parameter overrides
define synthesize
	mkdir -p $(1)
	SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_OUT=$(1) SYNTH_PARAMETERS="$(2)" \
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTHESIS_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }
	grep -E "^(cells|registers|area|worst slack|total negative slack)" $(1)/synth.log
endef

# Equivalence of a layout netlist with the RTL: $(1) netlist, $(2) work folder.
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one level down.
define prove_equivalent
	rm -rf $(2) && mkdir -p $(2)/in
	cp $(1) $(2)/in/netlist.v
	python3 tools/equivalence_netlist.py $(2)/in/netlist.v
	cp -r $(BUILD)/synth/stages $(2)/in/stages
	$(SYNTHESIS_TOOL) ref --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(2)/in/reference.v $(RTL_FILES) > $(2)/reference.log 2>&1 \
	  || { tail -20 $(2)/reference.log; exit 1; }
	tools/equivalence_job.sh $(2) $(TOP) "$(EQUIV_LIBS)" > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIVALENCE_TOOL) --config job.yaml > check.log 2>&1; \
	  status=$$?; tail -15 check.log; exit $$status
endef
