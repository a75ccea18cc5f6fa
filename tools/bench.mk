# ----------------------------------------------------------------------------
# bench.mk : testbench runs in the four-state simulator
# ----------------------------------------------------------------------------

ifndef bench_included
bench_included := 1

# Included ahead of the first target, so the default goal is kept as it was
bench_default_goal := $(.DEFAULT_GOAL)

SIMULATION_TOOL   ?= poppy
BENCH_SIM_DIR     := $(BUILD)/bench_sim
BENCH_SIM_SEED    ?= 1
# The bench draws from +seed=N when given, else from the run's name
BENCH_SEED        ?=
BENCH_SIM_THREADS ?= 4
BENCH_SIM_KIT     := $(FLOW_HOME)/platforms/asap7/verilog
BENCH_SIM_BANK    ?= $(BENCH_SIM_DIR)/fakeram_256x128.v
BENCH_SIM_CELLS   := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101,\
                       $(BENCH_SIM_KIT)/stdcell/asap7sc7p5t_$(group).v)

BENCH_TOP          = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_PERIOD_NS    = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Four states, zero delay: registers and memories start unknown, and the
# kit's cell models run without their specify blocks
BENCH_SIMULATOR = $(SIMULATION_TOOL) sim -nospecify --timescale 1ns/1ps --seed $(BENCH_SIM_SEED) \
                  --threads $(BENCH_SIM_THREADS) -f $(BENCH_SIM_DIR)/files.f \
                  $(if $(BENCH_SEED),+seed=$(BENCH_SEED))

# Directed runs that also sample the design's internal state: their own top
# wraps the bench, on RTL only
PROBE_BENCH_TOP  ?= uci_demux_probe_tb
PROBE_BENCH_FILE ?= tb/uci_demux_probe_tb.sv
PROBE_BENCH_RUNS ?= +test=reset_dec_polar +test=reset_release

.PHONY: bench-sim bench-sim-one bench-sim-files

# ============================================================================
# Sources
# ============================================================================

# The kit's bank model ORs the write data into the stored word. A corrected
# copy is written here at every run, and the run stops if the kit's line has
# changed, so that the faulty model is never simulated unnoticed.
bench-sim-files:
	mkdir -p $(BENCH_SIM_DIR)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
	  $(BENCH_SIM_KIT)/fakeram_256x128.v > $(BENCH_SIM_DIR)/fakeram_256x128.v
	@grep -q 'mem\[addr_in\] <= wd_in;' $(BENCH_SIM_DIR)/fakeram_256x128.v \
	  || { echo "bench-sim: FAIL: no write line corrected in the kit's fakeram_256x128.v"; exit 1; }
	python3 -c 'import json; design = json.load(open("design.json")); bench = design["bench"]; \
	  print("\n".join(["+incdir+" + path for path in design["inc"] + bench["inc"]] \
	    + ["+define+" + name for name in design.get("defines", []) + bench.get("defines", [])] \
	    + design["files"] + bench["files"]))' > $(BENCH_SIM_DIR)/files.f
	printf '%s\n' rtl/models/fakeram7_64x256.sv $(BENCH_SIM_BANK) $(addprefix -v ,$(BENCH_SIM_CELLS)) \
	  >> $(BENCH_SIM_DIR)/files.f

# ============================================================================
# Runs
# ============================================================================

# A run passes on exit 0 with BENCH PASS as its last line and no BENCH FAIL,
# since the bench reports its errors by count and not by exit status.
# $$1 holds the run's plusargs, which also name its log, and $$2 the top
# with any file of its own.
BENCH_SIM_RUN = run() { \
	  name=$$(echo "$$1" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_SIM_DIR)/$$name.log; \
	  run_start=$$(date +%s.%N); \
	  $(BENCH_SIMULATOR) $${2:---top $(BENCH_TOP)} $$1 +period_ns=$(BENCH_PERIOD_NS) < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$run_start }"); \
	  last=$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf 'bench-sim: %-20s PASS  %5.1f s\n' $$name $$seconds; \
	  else \
	    printf 'bench-sim: %-20s FAIL  %5.1f s  exit %s, last line: %s (%s)\n' $$name $$seconds $$status "$$last" $$log; \
	    return 1; \
	  fi; \
	}

# Every run of design.json's bench; the failed ones are listed at the end
bench-sim: bench-sim-files
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(BENCH_SIM_DIR)/runs.txt
	@$(BENCH_SIM_RUN); \
	failed=""; \
	start=$$(date +%s); \
	while read -r plusargs; do \
	  run "$$plusargs" || failed="$$failed $$plusargs"; \
	done < $(BENCH_SIM_DIR)/runs.txt; \
	for plusargs in $(PROBE_BENCH_RUNS); do \
	  run "$$plusargs" "$(PROBE_BENCH_FILE) --top $(PROBE_BENCH_TOP)" || failed="$$failed $$plusargs"; \
	done; \
	echo "bench-sim: $$(( $$(wc -l < $(BENCH_SIM_DIR)/runs.txt) + $(words $(PROBE_BENCH_RUNS)) )) runs in $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "bench-sim: failed:$$failed"; exit 1; fi; \
	echo "bench-sim: all runs passed"

# One run: make bench-sim-one TEST=name, with PROBE=1 inside the wrapper
bench-sim-one: bench-sim-files
	@test -n "$(TEST)" || { echo "bench-sim-one: give TEST=name"; exit 1; }
	@$(BENCH_SIM_RUN); run "+test=$(TEST)" $(if $(PROBE),"$(PROBE_BENCH_FILE) --top $(PROBE_BENCH_TOP)")

.DEFAULT_GOAL := $(bench_default_goal)

endif
