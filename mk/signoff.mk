# ============================================================
# signoff.mk : full rebuild, sign-off and hand-off views
# ============================================================

SIGNOFF_OUT     := $(BUILD)/signoff
SIGNOFF_JOBS    ?= 4
HANDOFF         := $(BUILD)/handoff

.PHONY: layout signoff signoff-band signoff-top checks handoff

# ------------------------------------------------------------
# Both levels to GDS
# ------------------------------------------------------------

layout: gds-band views-band picture-band gds-top

# ------------------------------------------------------------
# Project checks on the layout netlists
# ------------------------------------------------------------

checks: layout
	$(MAKE) --keep-going scan-band scan-top xprop-band xprop-top \
	  BAND_GATE_NETLIST=$(BAND)/final.v TOP_GATE_NETLIST=$(TOP)/final.v
	$(MAKE) equiv-band BAND_EQUIV_FROM=final
	$(MAKE) flat-timing-top
	$(MAKE) power POWER_STAGE=final POWER_BAND_SPEF=$(BAND)/final.spef POWER_TOP_SPEF=$(TOP)/final.spef

# ------------------------------------------------------------
# Sign-off, one level at a time
# ------------------------------------------------------------

# Each level is judged whatever the other's verdict, and the target
# fails if either does not pass.
signoff-band: layout
	signoff run -j $(SIGNOFF_JOBS) signoff/smw_band.toml --out $(SIGNOFF_OUT)/smw_band

signoff-top: layout
	signoff run -j $(SIGNOFF_JOBS) signoff/smw_top.toml --out $(SIGNOFF_OUT)/smw_top

signoff: checks
	$(MAKE) --keep-going signoff-band signoff-top

# ------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------

# GDS, abstract, timing views, netlists, parasitics and constraints of
# both levels, copied into one folder for integration.
HANDOFF_BAND = $(BAND)/final.gds $(BAND)/final.v $(BAND)/final.spef \
  $(BAND)/views/smw_band.lef $(foreach corner,slow typical fast,$(BAND)/views/smw_band_$(corner).lib)
HANDOFF_TOP  = $(TOP)/final.gds $(TOP)/final.v $(TOP)/final.spef

handoff: layout
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/smw_band $(HANDOFF)/smw_top
	cp $(HANDOFF_BAND) $(HANDOFF)/smw_band/
	cp constraints/smw_band/*.sdc $(HANDOFF)/smw_band/
	cp $(HANDOFF_TOP) $(HANDOFF)/smw_top/
	cp constraints/smw_top/*.sdc $(HANDOFF)/smw_top/
	cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > SHA256SUMS
