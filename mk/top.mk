# ============================================================
# top.mk : top level synthesis, floorplan and placement
# ============================================================

TOP            := $(BUILD)/smw_top
TOP_DESIGN     := designs/smw_top.json
TOP_SDC        ?= constraints/smw_top/func.sdc
TOP_SYNTH_SDC  ?= constraints/smw_top/flow.sdc
TOP_FLOW_SDC   ?= constraints/smw_top/flow.sdc
TOP_SDC_ALL     = $(filter-out constraints/smw_top/views.sdc,$(wildcard constraints/smw_top/*.sdc)) $(SDC_HELPER_DIR)/sdc.tcl
TOP_TRACKS      = $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
TOP_FLOW        = flow/asap7.tcl flow/common.tcl flow/hooks.tcl flow/smw_top/settings.tcl flow/smw_top/session.tcl \
  $(TOOLS_DIR)/pnr_hooks.tcl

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
PARTITION_LIB_FAST ?= $(PARTITION_VIEWS)/smw_band_fast.lib
PARTITION_GDS      ?= $(BUILD)/smw_band/final.gds

# Views kept in another folder, such as a copy taken from the placed
# partition for a trial, are used as they are and not rebuilt.
TOP_VIEWS_TARGET = $(if $(filter $(BUILD)/smw_band/views,$(PARTITION_VIEWS)),views-band)

TOP_PNR_ENV = FLOW_THREADS=$(THREADS) TOP_BUILD=$(TOP) TOP_NETLIST=$(TOP)/synth.v TOP_SDC=$(TOP_SDC) \
  PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB_SLOW=$(PARTITION_LIB_SLOW) PARTITION_LIB_FAST=$(PARTITION_LIB_FAST)
TOP_PLAN_ARGS = --lef $(PARTITION_LEF) --netlist $(TOP)/synth.v --tracks $(TOP_TRACKS)

# Pictures come from OpenROAD's viewer, which reads the DEF.
TOP_PICTURE = PARTITION_LEF=$(PARTITION_LEF) PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
  openroad -exit -no_init flow/smw_top/picture.tcl

.PHONY: synth-top floorplan-top place-top cts-top global-route-top route-top clock-eco-top final-top gds-top views-top \
  flat-timing-top clean-top

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

TOP_SYNTH_STAMP    = $(TOP)/synth.sha256
TOP_SYNTH_LOG      = $(TOP)/synth.log
TOP_SYNTH_INPUTS   = $(TOP_RTL) $(PARTITION_LEF) $(PARTITION_LIB_SLOW) $(TOP_SDC_ALL) \
  $(TOOLS_DIR)/synth.tcl flow/asap7.tcl
TOP_SYNTH_SETTINGS = $(SYNTH_VERSION) threads=$(THREADS) sdc=$(TOP_SYNTH_SDC) keep=$(TOP_KEEP_MODULES)
TOP_SYNTH_COMMAND  = test -n "$(TOP_RTL)" && \
  SYNTH_TOP=smw_top SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SYNTH_SDC) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
  SYNTH_BLOCK_LIBS="$(PARTITION_LIB_SLOW)" SYNTH_BLOCK_LEFS="$(PARTITION_LEF)" SYNTH_KEEP_MODULES="$(TOP_KEEP_MODULES)" \
  SYNTH_OUT=$(TOP) SYNTH_PLATFORM=flow/asap7.tcl SYNTH_THREADS=$(THREADS) $(SYNTH)

# The port buffers keep their borders, so that the floorplan can fence
# each one whole at the east edge, its slot and head multiplexers too.
TOP_KEEP_MODULES ?= smw_port_buffer

synth-top: $(TOP_VIEWS_TARGET)
	$(call stage,TOP_SYNTH)

# ------------------------------------------------------------
# Floorplan, pins, grid and bumps
# ------------------------------------------------------------

# The spine's cut table and the bump list are committed; each run
# writes them again from the partition's abstract and the netlist.
# A trial in another folder may write them there instead.
TOP_CUTS  ?= flow/smw_top/spine_cuts.rst
TOP_BUMPS ?= signoff/smw_top.bumps.toml
TOP_FLOORPLAN_STAMP    = $(TOP)/floorplan.sha256
TOP_FLOORPLAN_LOG      = $(TOP)/floorplan.log
TOP_FLOORPLAN_INPUTS   = $(TOP)/synth.v $(PARTITION_LEF) $(PARTITION_LIB_SLOW) $(TOP_SDC_ALL) flow/asap7.tcl \
  signoff/smw_top.limits.toml $(addprefix flow/smw_top/,floorplan.py pins.py bumps.py floorplan.tcl pdn.tcl picture.tcl)
TOP_FLOORPLAN_SETTINGS = $(PNR_VERSION) sdc=$(TOP_SDC)
TOP_FLOORPLAN_COMMAND  = \
  python3 flow/smw_top/floorplan.py $(TOP_PLAN_ARGS) --tcl $(TOP)/geometry.tcl --cuts $(TOP_CUTS) \
    --limits signoff/smw_top.limits.toml --cell-lefs $(KIT_LEFS) && \
  python3 flow/smw_top/pins.py $(TOP_PLAN_ARGS) --tcl $(TOP)/pins.tcl && \
  $(TOP_PNR_ENV) $(PNR) flow/smw_top/floorplan.tcl && \
  python3 flow/smw_top/bumps.py --def $(TOP)/floorplan.def --toml $(TOP_BUMPS) --sources $(TOP) && \
  PICTURE_DEF=$(TOP)/floorplan.def PICTURE_PNG=$(TOP)/floorplan.png $(TOP_PICTURE)

floorplan-top: synth-top
	$(call stage,TOP_FLOORPLAN)

# ------------------------------------------------------------
# Placement, repair and trial route
# ------------------------------------------------------------

TOP_PLACE_STAMP    = $(TOP)/placed.sha256
TOP_PLACE_LOG      = $(TOP)/place.log
TOP_PLACE_INPUTS   = $(TOP)/floorplan.odb $(TOP)/geometry.tcl $(TOP)/VDD.vsrc $(TOP)/VSS.vsrc $(PARTITION_LIB_SLOW) \
  $(TOP_SDC_ALL) $(TOP_FLOW) flow/smw_band/scan_swap.tcl flow/spares.tcl \
  $(addprefix flow/smw_top/,scan_stitch.tcl place.tcl picture.tcl)
TOP_PLACE_SETTINGS = $(PNR_VERSION) threads=$(THREADS) sdc=$(TOP_FLOW_SDC)
TOP_PLACE_COMMAND  = $(TOP_PNR_ENV) TOP_SDC=$(TOP_FLOW_SDC) $(PNR) flow/smw_top/place.tcl && \
  PICTURE_DEF=$(TOP)/placed.def PICTURE_PNG=$(TOP)/placed.png $(TOP_PICTURE)

place-top: floorplan-top
	$(call stage,TOP_PLACE)

# ------------------------------------------------------------
# Clock trees and repair
# ------------------------------------------------------------

TOP_LAYOUT_INPUTS = $(PARTITION_LEF) $(PARTITION_LIB_SLOW) $(PARTITION_LIB_FAST) $(TOP_SDC_ALL) $(TOP_FLOW)
TOP_LAYOUT_SETTINGS = $(PNR_VERSION) threads=$(THREADS) sdc=$(TOP_FLOW_SDC)

TOP_CTS_STAMP    = $(TOP)/cts.sha256
TOP_CTS_LOG      = $(TOP)/cts.log
TOP_CTS_INPUTS   = $(TOP)/placed.odb $(TOP_LAYOUT_INPUTS) flow/spares.tcl flow/smw_top/cts.tcl
TOP_CTS_SETTINGS = $(TOP_LAYOUT_SETTINGS)
TOP_CTS_COMMAND  = $(TOP_PNR_ENV) TOP_SDC=$(TOP_FLOW_SDC) $(PNR) flow/smw_top/cts.tcl

cts-top: place-top
	$(call stage,TOP_CTS)

# ------------------------------------------------------------
# Global route and repair
# ------------------------------------------------------------

TOP_GROUTE_STAMP    = $(TOP)/groute.sha256
TOP_GROUTE_LOG      = $(TOP)/groute.log
TOP_GROUTE_INPUTS   = $(TOP)/cts.odb $(TOP_LAYOUT_INPUTS) flow/smw_top/global_route.tcl flow/smw_top/crossing_tracks.tcl
TOP_GROUTE_SETTINGS = $(TOP_LAYOUT_SETTINGS)
TOP_GROUTE_COMMAND  = $(TOP_PNR_ENV) TOP_SDC=$(TOP_FLOW_SDC) $(PNR) flow/smw_top/global_route.tcl

global-route-top: cts-top
	$(call stage,TOP_GROUTE)

# ------------------------------------------------------------
# Fill, detailed route and extraction
# ------------------------------------------------------------

TOP_ROUTE_STAMP    = $(TOP)/routed.sha256
TOP_ROUTE_LOG      = $(TOP)/route.log
TOP_ROUTE_INPUTS   = $(TOP)/groute.odb $(TOP_LAYOUT_INPUTS) flow/smw_top/route.tcl flow/smw_top/crossing_tracks.tcl
TOP_ROUTE_SETTINGS = $(TOP_LAYOUT_SETTINGS)
TOP_ROUTE_COMMAND  = $(TOP_PNR_ENV) TOP_SDC=$(TOP_FLOW_SDC) $(PNR) flow/smw_top/route.tcl

route-top: global-route-top
	$(call stage,TOP_ROUTE)

# ------------------------------------------------------------
# Port register clocks on extracted wires
# ------------------------------------------------------------

TOP_CLOCK_ECO_STAMP    = $(TOP)/clocked.sha256
TOP_CLOCK_ECO_LOG      = $(TOP)/clocked.log
TOP_CLOCK_ECO_INPUTS   = $(TOP)/routed.odb $(TOP)/routed.spef $(TOP_LAYOUT_INPUTS) flow/smw_top/clock_eco.tcl
TOP_CLOCK_ECO_SETTINGS = $(TOP_LAYOUT_SETTINGS)
TOP_CLOCK_ECO_COMMAND  = $(TOP_PNR_ENV) TOP_SDC=$(TOP_FLOW_SDC) $(PNR) flow/smw_top/clock_eco.tcl

clock-eco-top: route-top
	$(call stage,TOP_CLOCK_ECO)

# ------------------------------------------------------------
# Repair round on extracted wires
# ------------------------------------------------------------

TOP_FINAL_STAMP    = $(TOP)/final.sha256
TOP_FINAL_LOG      = $(TOP)/final.log
TOP_FINAL_INPUTS   = $(TOP)/clocked.odb $(TOP)/clocked.spef $(TOP_LAYOUT_INPUTS) flow/smw_top/eco.tcl
TOP_FINAL_SETTINGS = $(TOP_LAYOUT_SETTINGS)
TOP_FINAL_COMMAND  = $(TOP_PNR_ENV) TOP_SDC=$(TOP_FLOW_SDC) $(PNR) flow/smw_top/eco.tcl && \
  PICTURE_DEF=$(TOP)/final.def PICTURE_PNG=$(TOP)/final.png $(TOP_PICTURE)

final-top: clock-eco-top
	$(call stage,TOP_FINAL)

# ------------------------------------------------------------
# GDS with the partition merged in
# ------------------------------------------------------------

TOP_KIT_DIR      := $(FLOW_HOME)/platforms/asap7
TOP_CELL_GDS     := $(foreach vt,R L SL,$(TOP_KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_GDS_STAMP    = $(TOP)/gds.sha256
TOP_GDS_LOG      = $(TOP)/gds.log
TOP_GDS_INPUTS   = $(TOP)/final.def $(PARTITION_LEF) $(PARTITION_GDS) flow/smw_top/gds.py
TOP_GDS_SETTINGS = $(shell klayout -v)
TOP_GDS_COMMAND  = rm -f $(TOP)/final.gds && klayout -zz -r flow/smw_top/gds.py -rd def=$(TOP)/final.def -rd out=$(TOP)/final.gds \
  -rd lyt=$(TOP_KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS) $(abspath $(PARTITION_LEF))" \
  -rd layouts="$(TOP_CELL_GDS) $(abspath $(PARTITION_GDS))" && \
  test -s $(TOP)/final.gds

gds-top: final-top
	$(call stage,TOP_GDS)

# ------------------------------------------------------------
# Abstract, timing models and mode constraints
# ------------------------------------------------------------

# Each corner and each mode is written in a session of its own. The
# views only time the routed layout, whose figures do not depend on
# the thread count, so they may take fewer threads than its stages.
TOP_VIEW_SDC          ?= constraints/smw_top/views.sdc
TOP_VIEW_MODES        ?= func shift capture
TOP_VIEW_THREADS      ?= $(THREADS)
PARTITION_LIB_TYPICAL ?= $(PARTITION_VIEWS)/smw_band_typical.lib

TOP_VIEW_PNR       = $(TOP_PNR_ENV) PARTITION_LIB_TYPICAL=$(PARTITION_LIB_TYPICAL) FLOW_THREADS=$(TOP_VIEW_THREADS) \
  $(subst -threads $(THREADS),-threads $(TOP_VIEW_THREADS),$(PNR))
TOP_VIEWS_STAMP    = $(TOP)/views.sha256
TOP_VIEWS_LOG      = $(TOP)/views.log
TOP_VIEWS_INPUTS   = $(TOP)/final.odb $(TOP)/final.spef $(TOP)/final.def $(PARTITION_LEF) $(PARTITION_LIB_SLOW) \
  $(PARTITION_LIB_TYPICAL) $(PARTITION_LIB_FAST) $(TOP_VIEW_SDC) $(TOP_SDC_ALL) $(TOP_FLOW) flow/smw_top/views.tcl \
  scripts/lef_outline.py
TOP_VIEWS_SETTINGS = $(PNR_VERSION) threads=$(TOP_VIEW_THREADS) sdc=$(TOP_VIEW_SDC) modes=$(TOP_VIEW_MODES)
TOP_VIEWS_COMMAND  = rm -rf $(TOP)/views && \
  for corner in slow typical fast; do \
    STAGE_SDC=$(TOP_VIEW_SDC) VIEW_CORNER=$$corner $(TOP_VIEW_PNR) flow/smw_top/views.tcl || exit 1; \
  done && \
  for mode in $(TOP_VIEW_MODES); do \
    STAGE_SDC=constraints/smw_top/$$mode.sdc VIEW_MODE=$$mode VIEW_CORNER=slow $(TOP_VIEW_PNR) flow/smw_top/views.tcl || exit 1; \
  done && \
  python3 scripts/lef_outline.py --lef $(TOP)/views/smw_top_box.lef --def $(TOP)/final.def --macro smw_top \
    --out $(TOP)/views/smw_top.lef && \
  rm $(TOP)/views/smw_top_box.lef

views-top: final-top
	$(call stage,TOP_VIEWS)

# ------------------------------------------------------------
# Flat timing across the hierarchy
# ------------------------------------------------------------

# The partition's routed netlist stands in its eight places. Its
# parasitics join the top's in one stitched file, so that each boundary
# net is one network from driver to loads. A trial may take the
# routed views from other folders.
FLAT_TOP_DIR       ?= $(TOP)
FLAT_PARTITION_DIR ?= $(BUILD)/smw_band
FLAT_MODES         ?= func shift capture
FLAT_CORNERS       ?= slow fast
FLAT                = $(TOP)/flat

$(FLAT)/flat.spef: $(FLAT_TOP_DIR)/final.spef $(FLAT_PARTITION_DIR)/final.spef scripts/stitch_spef.py
	mkdir -p $(FLAT)
	python3 scripts/stitch_spef.py --top $(FLAT_TOP_DIR)/final.spef --partition $(FLAT_PARTITION_DIR)/final.spef \
	  --output $@.part > $(FLAT)/stitch.log 2>&1 || { cat $(FLAT)/stitch.log; exit 1; }
	mv $@.part $@

# One session per mode and corner. A session that fails, a driver left
# without parasitics, a negative setup or hold slack in any session, or
# a named path that is missing or negative fails the target after the
# table.
FLAT_REQUIRED ?= func:rec0_ready_to_gates func:rec0_ready func:rec1_ready_to_gates func:rec1_ready \
  func:clk_to_reg_clk func:reg_clk_to_clk \
  shift:scan_en shift:scan_en_to_band_registers

flat-timing-top: $(FLAT)/flat.spef
	rm -f $(FLAT)/*.summary
	printf 'mode\tcorner\tsetup_wns\tsetup_tns\thold_wns\thold_tns\tunannotated\tpartial\tunloaded\tseconds\n' > $(FLAT)/summary.tsv
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORTS=$(FLAT) FLAT_SPEF=$(FLAT)/flat.spef \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_DIR)/final.v FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_DIR)/final.v \
	    FLOW_THREADS=$(THREADS) $(PNR) flow/smw_top/flat_timing.tcl > $(FLAT)/$${mode}_$$corner.log 2>&1; \
	    cat $(FLAT)/$${mode}_$$corner.summary >> $(FLAT)/summary.tsv || \
	      printf '%s\t%s\tfailed\n' $$mode $$corner >> $(FLAT)/summary.tsv; \
	  done; \
	done
	column -t $(FLAT)/summary.tsv > $(FLAT)/summary.txt
	cat $(FLAT)/summary.txt
	python3 scripts/flat_timing_check.py --folder $(FLAT) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  $(addprefix --require ,$(FLAT_REQUIRED))

clean-top:
	rm -rf $(TOP)
