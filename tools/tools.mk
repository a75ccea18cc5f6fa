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

