# ============================================================================
# tools.mk : tool commands for the Makefile
# ============================================================================
# The Makefile names only the variables below. Moving to other tools means
# changing this file and the scripts beside it.

# ----------------------------------------------------------------------------
# Threads, pinned so that a run repeats its layout exactly
# ----------------------------------------------------------------------------
PNR_THREADS     ?= 8
SIGNOFF_CORES   ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(SYNTH) LEVEL FILE_LIST SDC OUT_DIR PLATFORM_DIR [BLACKBOX [VIEW ..]]
SYNTH           := bash tools/synth.sh
SYNTH_INPUTS    := tools/synth.sh tools/synth.tcl
SYNTH_VERSION   := $(shell gatesyn --version 2>/dev/null)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(PNR) -log LOG SCRIPT, with the stage's settings in the environment
PNR             := laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit
PNR_VERSION     := $(shell laypnr -version 2>/dev/null)
# Options of the router's own commands, read by flow/common.tcl
export PNR_HOOKS := tools/pnr_hooks.tcl

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
SIM             := poppy sim
SIM_VERILATE    := poppy verilate
# Netlist runs leave out the cell models' timing checks and use four threads
SIM_NETLIST     := -nospecify --threads 4
# Options that record a run's activity as SAIF, filled in by the power check
SIM_ACTIVITY    := --activity {saif} --activity-scope {scope} --activity-from {from_ps}
SIM_VERSION     := $(shell poppy --version 2>/dev/null)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(EQUIV) LEVEL FILE_LIST NETLIST HINTS_DIR OUT_DIR PLATFORM_DIR CLOCKS [BLACKBOX]
EQUIV           := bash tools/eqcheck.sh
EQUIV_INPUTS    := tools/eqcheck.sh
EQUIV_VERSION   := $(shell eqcheck --version 2>/dev/null)

TOOL_VERSIONS   := $(SYNTH_VERSION) / $(PNR_VERSION) / $(SIM_VERSION) / $(EQUIV_VERSION)
