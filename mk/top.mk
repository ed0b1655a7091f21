# ============================================================
# top.mk : top level synthesis, floorplan and placement
# ============================================================

TOP            := $(BUILD)/smw_top
TOP_DESIGN     := designs/smw_top.json
TOP_SDC        ?= constraints/smw_top/func.sdc
TOP_SYNTH_SDC  ?= constraints/smw_top/flow.sdc
TOP_SDC_ALL     = $(wildcard constraints/smw_top/*.sdc) $(SDC_HELPER_DIR)/sdc.tcl
TOP_TRACKS      = $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# The partition enters as its abstract and timing views, so the top's
# sources leave out the partition's own units. The package and the
# clock-gate wrapper serve both levels and stay.
TOP_RTL ?= $(shell python3 -c 'import json, sys; \
  top = json.load(open(sys.argv[1]))["files"]; \
  band = set(json.load(open(sys.argv[2]))["files"]); \
  shared = {"rtl/smw_pkg.sv", "rtl/smw_clock_gate.sv"}; \
  print(" ".join(f for f in top if f not in band or f in shared))' $(TOP_DESIGN) designs/smw_band.json)

PARTITION_VIEWS    ?= $(BUILD)/smw_band/views
PARTITION_LEF      ?= $(PARTITION_VIEWS)/smw_band.lef
PARTITION_LIB_SLOW ?= $(PARTITION_VIEWS)/smw_band_slow.lib

# Views kept in another folder, such as a copy taken from the placed
# partition for a trial, are used as they are and not rebuilt.
TOP_VIEWS_TARGET = $(if $(filter $(BUILD)/smw_band/views,$(PARTITION_VIEWS)),views-band)

TOP_PNR_ENV = FLOW_THREADS=$(THREADS) TOP_BUILD=$(TOP) TOP_NETLIST=$(TOP)/synth.v TOP_SDC=$(TOP_SDC) \
  PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB_SLOW=$(PARTITION_LIB_SLOW)
TOP_PLAN_ARGS = --lef $(PARTITION_LEF) --netlist $(TOP)/synth.v --tracks $(TOP_TRACKS)

# Pictures come from OpenROAD's viewer, which reads the DEF.
TOP_PICTURE = PARTITION_LEF=$(PARTITION_LEF) PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
  openroad -exit -no_init flow/smw_top/picture.tcl

.PHONY: synth-top floorplan-top place-top clean-top

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

TOP_SYNTH_STAMP    = $(TOP)/synth.sha256
TOP_SYNTH_LOG      = $(TOP)/synth.log
TOP_SYNTH_INPUTS   = $(TOP_RTL) $(PARTITION_LEF) $(PARTITION_LIB_SLOW) $(TOP_SDC_ALL) \
  $(TOOLS_DIR)/synth.tcl flow/asap7.tcl
TOP_SYNTH_SETTINGS = $(SYNTH_VERSION) threads=$(THREADS) sdc=$(TOP_SYNTH_SDC)
TOP_SYNTH_COMMAND  = test -n "$(TOP_RTL)" && \
  SYNTH_TOP=smw_top SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SYNTH_SDC) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
  SYNTH_BLOCK_LIBS="$(PARTITION_LIB_SLOW)" SYNTH_BLOCK_LEFS="$(PARTITION_LEF)" \
  SYNTH_OUT=$(TOP) SYNTH_PLATFORM=flow/asap7.tcl SYNTH_THREADS=$(THREADS) $(SYNTH)

synth-top: $(TOP_VIEWS_TARGET)
	$(call stage,TOP_SYNTH)

# ------------------------------------------------------------
# Floorplan, pins, grid and bumps
# ------------------------------------------------------------

# The spine's cut table and the bump list are committed; each run
# writes them again from the partition's abstract and the netlist.
TOP_FLOORPLAN_STAMP    = $(TOP)/floorplan.sha256
TOP_FLOORPLAN_LOG      = $(TOP)/floorplan.log
TOP_FLOORPLAN_INPUTS   = $(TOP)/synth.v $(PARTITION_LEF) $(PARTITION_LIB_SLOW) $(TOP_SDC_ALL) flow/asap7.tcl \
  $(addprefix flow/smw_top/,floorplan.py pins.py bumps.py floorplan.tcl pdn.tcl picture.tcl)
TOP_FLOORPLAN_SETTINGS = $(PNR_VERSION) sdc=$(TOP_SDC)
TOP_FLOORPLAN_COMMAND  = \
  python3 flow/smw_top/floorplan.py $(TOP_PLAN_ARGS) --tcl $(TOP)/geometry.tcl --cuts flow/smw_top/spine_cuts.rst && \
  python3 flow/smw_top/pins.py $(TOP_PLAN_ARGS) --tcl $(TOP)/pins.tcl && \
  $(TOP_PNR_ENV) $(PNR) flow/smw_top/floorplan.tcl && \
  python3 flow/smw_top/bumps.py --def $(TOP)/floorplan.def --toml signoff/smw_top.bumps.toml --sources $(TOP) && \
  PICTURE_DEF=$(TOP)/floorplan.def PICTURE_PNG=$(TOP)/floorplan.png $(TOP_PICTURE)

floorplan-top: synth-top
	$(call stage,TOP_FLOORPLAN)

# ------------------------------------------------------------
# Placement, repair and trial route
# ------------------------------------------------------------

TOP_PLACE_STAMP    = $(TOP)/placed.sha256
TOP_PLACE_LOG      = $(TOP)/place.log
TOP_PLACE_INPUTS   = $(TOP)/floorplan.odb $(TOP)/VDD.vsrc $(TOP)/VSS.vsrc $(PARTITION_LIB_SLOW) \
  $(TOP_SDC_ALL) flow/asap7.tcl flow/smw_top/place.tcl flow/smw_top/picture.tcl
TOP_PLACE_SETTINGS = $(PNR_VERSION) sdc=$(TOP_SDC)
TOP_PLACE_COMMAND  = $(TOP_PNR_ENV) $(PNR) flow/smw_top/place.tcl && \
  PICTURE_DEF=$(TOP)/placed.def PICTURE_PNG=$(TOP)/placed.png $(TOP_PICTURE)

place-top: floorplan-top
	$(call stage,TOP_PLACE)

clean-top:
	rm -rf $(TOP)
