# ============================================================
# band.mk : band partition stages from synthesis to views
# ============================================================

BAND          := $(BUILD)/smw_band
BAND_DESIGN   := designs/smw_band.json
ifndef BAND_RTL
BAND_RTL      := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BAND_DESIGN))
endif
BAND_SDC      ?= constraints/smw_band/func.sdc
BAND_FLOW_SDC ?= constraints/smw_band/flow.sdc
BAND_VIEW_SDC ?= constraints/smw_band/views.sdc
BAND_SDC_ALL   = $(wildcard constraints/smw_band/*.sdc) $(SDC_HELPER_DIR)/sdc.tcl
BAND_FLOW      = flow/asap7.tcl flow/common.tcl flow/smw_band/settings.tcl
BAND_SESSION   = $(BAND_FLOW) flow/smw_band/session.tcl
BAND_PNR_ENV   = FLOW_DIR=$(CURDIR)/flow FLOW_THREADS=$(THREADS) STAGE_OUT=$(CURDIR)/$(BAND)

.PHONY: synth-band floorplan-band global-place-band place-band cts-band global-route-band route-band \
  final-band gds-band picture-band views-band views-band-placed equiv-band clean-band

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

BAND_SYNTH_STAMP    = $(BAND)/synth.sha256
BAND_SYNTH_LOG      = $(BAND)/synth.log
BAND_SYNTH_INPUTS   = $(BAND_RTL) $(BAND_SDC_ALL) $(TOOLS_DIR)/synth.tcl flow/asap7.tcl
BAND_SYNTH_SETTINGS = $(SYNTH_VERSION) threads=$(THREADS) sdc=$(BAND_SDC)
BAND_SYNTH_COMMAND  = test -n "$(BAND_RTL)" && \
  SYNTH_TOP=smw_band SYNTH_RTL="$(BAND_RTL)" SYNTH_SDC=$(BAND_SDC) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
  SYNTH_OUT=$(BAND) SYNTH_PLATFORM=flow/asap7.tcl SYNTH_THREADS=$(THREADS) $(SYNTH)

synth-band:
	$(call stage,BAND_SYNTH)

# ------------------------------------------------------------
# Floorplan, pins, grid and scan flops
# ------------------------------------------------------------

BAND_FLOORPLAN_STAMP    = $(BAND)/floorplan.sha256
BAND_FLOORPLAN_LOG      = $(BAND)/floorplan.log
BAND_FLOORPLAN_INPUTS   = $(BAND)/synth.v $(BAND_SDC_ALL) $(BAND_FLOW) \
  signoff/smw_band.limits.toml \
  flow/smw_band/floorplan.py flow/smw_band/floorplan.tcl flow/smw_band/grid.tcl flow/smw_band/scan_swap.tcl
BAND_FLOORPLAN_SETTINGS = $(PNR_VERSION) threads=$(THREADS) sdc=$(BAND_FLOW_SDC)
BAND_FLOORPLAN_COMMAND  = \
  python3 flow/smw_band/floorplan.py --netlist $(BAND)/synth.v $(addprefix --lef ,$(KIT_LEFS)) \
    --limits signoff/smw_band.limits.toml --out $(BAND)/floorplan_numbers.tcl && \
  $(BAND_PNR_ENV) STAGE_SDC=$(BAND_FLOW_SDC) $(PNR) flow/smw_band/floorplan.tcl

floorplan-band: synth-band
	$(call stage,BAND_FLOORPLAN)

# ------------------------------------------------------------
# Global placement and scan chains
# ------------------------------------------------------------

BAND_GLOBAL_STAMP    = $(BAND)/global_place.sha256
BAND_GLOBAL_LOG      = $(BAND)/global_place.log
BAND_GLOBAL_INPUTS   = $(BAND)/floorplan.odb $(BAND_SDC_ALL) $(BAND_FLOW) \
  flow/smw_band/global_place.tcl flow/smw_band/scan_stitch.tcl
BAND_GLOBAL_SETTINGS = $(PNR_VERSION) threads=$(THREADS) sdc=$(BAND_FLOW_SDC)
BAND_GLOBAL_COMMAND  = $(BAND_PNR_ENV) STAGE_SDC=$(BAND_FLOW_SDC) $(PNR) flow/smw_band/global_place.tcl

global-place-band: floorplan-band
	$(call stage,BAND_GLOBAL)

# ------------------------------------------------------------
# Repair and detailed placement
# ------------------------------------------------------------

BAND_PLACE_STAMP    = $(BAND)/placed.sha256
BAND_PLACE_LOG      = $(BAND)/place.log
BAND_PLACE_INPUTS   = $(BAND)/global_place.odb $(BAND_SDC_ALL) $(BAND_FLOW) flow/spares.tcl flow/smw_band/place.tcl
BAND_PLACE_SETTINGS = $(PNR_VERSION) threads=$(THREADS) sdc=$(BAND_FLOW_SDC)
BAND_PLACE_COMMAND  = $(BAND_PNR_ENV) STAGE_SDC=$(BAND_FLOW_SDC) $(PNR) flow/smw_band/place.tcl

place-band: global-place-band
	$(call stage,BAND_PLACE)

# ------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------

BAND_CTS_STAMP    = $(BAND)/cts.sha256
BAND_CTS_LOG      = $(BAND)/cts.log
BAND_CTS_INPUTS   = $(BAND)/placed.odb $(BAND_SDC_ALL) $(BAND_SESSION) flow/spares.tcl flow/smw_band/cts.tcl
BAND_CTS_SETTINGS = $(PNR_VERSION) threads=$(THREADS) sdc=$(BAND_FLOW_SDC)
BAND_CTS_COMMAND  = $(BAND_PNR_ENV) STAGE_SDC=$(BAND_FLOW_SDC) $(PNR) flow/smw_band/cts.tcl

cts-band: place-band
	$(call stage,BAND_CTS)

# ------------------------------------------------------------
# Global route and repair
# ------------------------------------------------------------

BAND_GROUTE_STAMP    = $(BAND)/groute.sha256
BAND_GROUTE_LOG      = $(BAND)/groute.log
BAND_GROUTE_INPUTS   = $(BAND)/cts.odb $(BAND_SDC_ALL) $(BAND_SESSION) flow/smw_band/global_route.tcl
BAND_GROUTE_SETTINGS = $(PNR_VERSION) threads=$(THREADS) sdc=$(BAND_FLOW_SDC)
BAND_GROUTE_COMMAND  = $(BAND_PNR_ENV) STAGE_SDC=$(BAND_FLOW_SDC) $(PNR) flow/smw_band/global_route.tcl

global-route-band: cts-band
	$(call stage,BAND_GROUTE)

# ------------------------------------------------------------
# Fill and detailed route
# ------------------------------------------------------------

BAND_ROUTE_STAMP    = $(BAND)/routed.sha256
BAND_ROUTE_LOG      = $(BAND)/route.log
BAND_ROUTE_INPUTS   = $(BAND)/groute.odb $(BAND_SDC_ALL) $(BAND_SESSION) flow/smw_band/route.tcl
BAND_ROUTE_SETTINGS = $(PNR_VERSION) threads=$(THREADS) sdc=$(BAND_FLOW_SDC)
BAND_ROUTE_COMMAND  = $(BAND_PNR_ENV) STAGE_SDC=$(BAND_FLOW_SDC) $(PNR) flow/smw_band/route.tcl

route-band: global-route-band
	$(call stage,BAND_ROUTE)

# ------------------------------------------------------------
# Timing ECO on the routed database
# ------------------------------------------------------------

BAND_FINAL_STAMP    = $(BAND)/final.sha256
BAND_FINAL_LOG      = $(BAND)/final.log
BAND_FINAL_INPUTS   = $(BAND)/routed.odb $(BAND)/routed.spef $(BAND_SDC_ALL) $(BAND_SESSION) \
  flow/smw_band/eco.tcl
BAND_FINAL_SETTINGS = $(PNR_VERSION) threads=$(THREADS) sdc=$(BAND_FLOW_SDC)
BAND_FINAL_COMMAND  = $(BAND_PNR_ENV) STAGE_SDC=$(BAND_FLOW_SDC) $(PNR) flow/smw_band/eco.tcl

final-band: route-band
	$(call stage,BAND_FINAL)

# ------------------------------------------------------------
# GDS
# ------------------------------------------------------------

# The kit has no layout of the SRAM, whose cell stays empty.
KIT_DIR           := $(FLOW_HOME)/platforms/asap7
BAND_CELL_GDS     := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BAND_LAYER_TECH   := $(KIT_DIR)/KLayout/asap7.lyt
BAND_GDS_STAMP    = $(BAND)/gds.sha256
BAND_GDS_LOG      = $(BAND)/gds.log
BAND_GDS_INPUTS   = $(BAND)/final.def flow/smw_band/gds.py
BAND_GDS_SETTINGS = $(shell klayout -v)
BAND_GDS_COMMAND  = klayout -zz -r flow/smw_band/gds.py -rd def=$(BAND)/final.def -rd out=$(BAND)/final.gds \
  -rd lyt=$(BAND_LAYER_TECH) -rd lefs="$(KIT_LEFS)" -rd layouts="$(BAND_CELL_GDS)"

gds-band: final-band
	$(call stage,BAND_GDS)

# ------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------

# OpenROAD's viewer draws it from the DEF.
BAND_PICTURE_STAMP    = $(BAND)/picture.sha256
BAND_PICTURE_LOG      = $(BAND)/picture.log
BAND_PICTURE_INPUTS   = $(BAND)/final.def flow/smw_band/picture.tcl
BAND_PICTURE_SETTINGS = width=800
BAND_PICTURE_COMMAND  = PICTURE_DEF=$(BAND)/final.def PICTURE_PNG=$(BAND)/final.png PICTURE_WIDTH=800 \
  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/smw_band/picture.tcl

picture-band: final-band
	$(call stage,BAND_PICTURE)

# ------------------------------------------------------------
# Abstract and timing models
# ------------------------------------------------------------

# Each corner runs in a session of its own.
BAND_VIEWS_STAMP    = $(BAND)/views.sha256
BAND_VIEWS_LOG      = $(BAND)/views.log
BAND_VIEWS_INPUTS   = $(BAND)/final.odb $(BAND)/final.spef $(BAND_SDC_ALL) $(BAND_FLOW) flow/smw_band/views.tcl
BAND_VIEWS_SETTINGS = $(PNR_VERSION) threads=$(THREADS) sdc=$(BAND_VIEW_SDC)
BAND_VIEWS_COMMAND  = for corner in slow typical fast; do \
    $(BAND_PNR_ENV) STAGE_SDC=$(BAND_VIEW_SDC) VIEW_CORNER=$$corner $(PNR) flow/smw_band/views.tcl || exit 1; \
  done

views-band: final-band
	$(call stage,BAND_VIEWS)

# Views of the placed partition let the top's early checks run
# without routing the partition first.
BAND_PLACED_VIEWS          = $(BAND)/views_placed
BAND_VIEWS_PLACED_STAMP    = $(BAND)/views_placed.sha256
BAND_VIEWS_PLACED_LOG      = $(BAND)/views_placed.log
BAND_VIEWS_PLACED_INPUTS   = $(BAND)/placed.odb $(BAND_SDC_ALL) $(BAND_FLOW) flow/smw_band/views.tcl
BAND_VIEWS_PLACED_SETTINGS = $(PNR_VERSION) threads=$(THREADS) sdc=$(BAND_VIEW_SDC)
BAND_VIEWS_PLACED_COMMAND  = for corner in slow typical fast; do \
    $(BAND_PNR_ENV) STAGE_SDC=$(BAND_VIEW_SDC) VIEW_CORNER=$$corner VIEW_STAGE=placed \
      VIEW_DIR=$(CURDIR)/$(BAND_PLACED_VIEWS) $(PNR) flow/smw_band/views.tcl || exit 1; \
  done

views-band-placed: place-band
	$(call stage,BAND_VIEWS_PLACED)

# ------------------------------------------------------------
# Equivalence of a layout netlist
# ------------------------------------------------------------

# BAND_EQUIV_FROM=global_place proves the netlist of global placement,
# the last stage that CI runs, and BAND_EQUIV_FROM=final the routed
# one after the timing ECO.
BAND_EQUIV_FROM    ?= placed
BAND_EQUIV_AFTER_global_place = global-place-band
BAND_EQUIV_AFTER_placed       = place-band
BAND_EQUIV_AFTER_final        = final-band
BAND_EQUIV_STAMP    = $(BAND)/equiv_$(BAND_EQUIV_FROM).sha256
BAND_EQUIV_LOG      = $(BAND)/equiv_$(BAND_EQUIV_FROM).log
BAND_EQUIV_INPUTS   = $(BAND)/$(BAND_EQUIV_FROM).v $(BAND)/synth.v $(BAND_RTL) $(TOOLS_DIR)/equiv.sh
BAND_EQUIV_SETTINGS = $(EQUIV_VERSION) threads=$(THREADS) wall=$(EQUIV_WALL)
BAND_EQUIV_COMMAND  = $(EQUIV) smw_band $(BAND)/$(BAND_EQUIV_FROM).v $(BAND)/synth_hints \
  $(BAND)/equiv_$(BAND_EQUIV_FROM) $(BAND_RTL)

equiv-band: $(BAND_EQUIV_AFTER_$(BAND_EQUIV_FROM))
	$(call stage,BAND_EQUIV)

clean-band:
	rm -rf $(BAND)
