# ============================================================
# tools.mk : synthesis, layout, simulation and proof commands
# ============================================================

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
THREADS   ?= 8

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

# The script takes the level from SYNTH_TOP, SYNTH_RTL, SYNTH_SDC,
# SYNTH_SDC_DIR, SYNTH_OUT, SYNTH_PLATFORM and SYNTH_THREADS.
SYNTH         = gatesyn $(TOOLS_DIR)/synth.tcl
SYNTH_VERSION = $(shell gatesyn --version)

# ------------------------------------------------------------
# Layout
# ------------------------------------------------------------

PNR           = laypnr -exit -no_init -no_splash -threads $(THREADS)
PNR_VERSION   = $(shell laypnr -version)

# ------------------------------------------------------------
# Simulation
# ------------------------------------------------------------

SIM           = poppy sim
SIM_VERILATE  = poppy verilate
SIM_VERSION   = $(shell poppy --version)

# Netlist runs start from X with the kit's cell models and no timing.
# The scan and four-state drivers fill in {top} and {files}.
SIM_GATE      = poppy sim -nospecify --threads 1 --top {top} -f {files}

# ------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------

# EQUIV TOP NETLIST HINTS FOLDER RTL.. proves a layout netlist against
# the RTL, with scan_en held low and the scan outputs left out.
EQUIV         = EQUIV_THREADS=$(THREADS) EQUIV_WALL=$(EQUIV_WALL) sh $(TOOLS_DIR)/equiv.sh
EQUIV_WALL   ?= 3600
EQUIV_VERSION = $(shell eqcheck --version)
