# ----------------------------------------------------------------------------
# checks_tools.mk : simulator command lines of the project's own checks
# ----------------------------------------------------------------------------

SIMULATION_TOOL ?= poppy
CHECK_SEED      ?= 1
CHECK_THREADS   ?= 4

# Four states, zero delay: the kit's cell models run without their specify
# blocks; the scripts append the file list and the top
SCAN_SIMULATOR   = $(SIMULATION_TOOL) sim -nospecify --seed $(CHECK_SEED) --threads $(CHECK_THREADS)
XCHECK_SIMULATOR = $(SIMULATION_TOOL) sim -nospecify --seed $(CHECK_SEED) --threads $(CHECK_THREADS)
