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

# Steps beyond OpenROAD's commands, which the flow calls by name
PNR_HOOKS     = $(CURDIR)/$(TOOLS_DIR)/pnr_hooks.tcl
PNR           = PNR_HOOKS=$(PNR_HOOKS) laypnr -exit -no_init -no_splash -threads $(THREADS)
PNR_VERSION   = $(shell laypnr -version)

# ------------------------------------------------------------
# Simulation
# ------------------------------------------------------------

SIM           = poppy sim
SIM_VERILATE  = poppy verilate
SIM_VERSION   = $(shell poppy --version)

# $(call SIM_BENCH,TOP,FILELIST,PLUSARGS) compiles and runs an RTL bench,
# and fails on an error or a failed assertion.
SIM_BENCH     = poppy sim --top $(1) -f $(2) $(3)

# Netlist runs start from X with the kit's cell models and no timing.
# The scan and four-state drivers fill in {top} and {files}.
SIM_GATE      = poppy sim -nospecify --threads 1 --top {top} -f {files}

# Activity runs write SAIF of {scope}, counted from tick {start}, and
# take the bench's plusargs. Sources without a time unit get the
# bench's 1 ns, 1 ps. The power scripts fill in the fields.
SIM_ACTIVITY  = poppy sim -nospecify --timescale 1ns/1ps --threads 1 --top {top} -f {files} {plusargs} \
  --activity {saif} --activity-scope {scope} --activity-from {start}

# ------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------

# EQUIV TOP NETLIST HINTS FOLDER RTL.. proves a layout netlist against
# the RTL, with scan_en held low and the scan outputs left out.
EQUIV         = EQUIV_THREADS=$(THREADS) EQUIV_WALL=$(EQUIV_WALL) sh $(TOOLS_DIR)/equiv.sh
EQUIV_WALL   ?= 3600
EQUIV_VERSION = $(shell eqcheck --version)
