# ============================================================
# Makefile : record writer flow, views and checks
# ============================================================

SHELL := /bin/bash
BUILD := build
STAMP := sh flow/stamp.sh

.PHONY: help
help:
	@echo "Partition stages: synth-band floorplan-band global-place-band place-band cts-band global-route-band route-band final-band gds-band views-band equiv-band"
	@echo "Top stages: synth-top floorplan-top place-top cts-top global-route-top route-top clock-eco-top final-top gds-top views-top"
	@echo "Checks on the routed levels: checks (scan, four-state, equivalence, shift-hold shift-hold-power, flat-timing-top, views-check, power, spares)"
	@echo "Whole flow: layout, checks, signoff (both levels to GDS, the project checks and sign-off of smw_band and smw_top), handoff"
	@echo "Each stage reruns only when the content of its inputs or settings changes."

# ------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------

# $(call stage,NAME) runs $(NAME_COMMAND), with its output in
# $(NAME_LOG), unless the sum of $(NAME_SETTINGS) and of the contents
# of $(NAME_INPUTS) equals the one kept in $(NAME_STAMP). The stamp
# is removed first and written only after a clean run.
define stage
	@mkdir -p $(dir $($(1)_STAMP)) $(dir $($(1)_LOG))
	@if $(STAMP) check $($(1)_STAMP) '$($(1)_SETTINGS)' $($(1)_INPUTS) 2>/dev/null; then \
	  echo "$@: inputs unchanged"; \
	else \
	  echo "$@: running, log in $($(1)_LOG)"; \
	  rm -f $($(1)_STAMP); \
	  if ( $($(1)_COMMAND) ) > $($(1)_LOG) 2>&1; then \
	    $(STAMP) save $($(1)_STAMP) '$($(1)_SETTINGS)' $($(1)_INPUTS); \
	    echo "$@: done"; \
	  else \
	    tail -n 40 $($(1)_LOG); \
	    echo "$@: failed, see $($(1)_LOG)"; \
	    exit 1; \
	  fi; \
	fi
endef

# ------------------------------------------------------------
# Kit
# ------------------------------------------------------------

KIT_LEFS := $(shell printf 'source flow/asap7.tcl\nputs [concat $$tech_lef $$cell_lefs $$sram_lef]\n' | tclsh)
SDC_HELPER_DIR := /opt/signoff

# ------------------------------------------------------------
# Parts
# ------------------------------------------------------------

include tools/tools.mk
include $(wildcard mk/*.mk)
-include model/model.mk
