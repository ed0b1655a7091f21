# ============================================================
# eco.mk : metal-only change on the routed top
# ============================================================

# The change is made on the top that make has just routed from the
# frozen RTL and scripts. Its RTL is a patch, applied to a copy of
# rtl/, whose synthesis gives the netlist that equivalence proves the
# changed layout against.
ECO         := $(BUILD)/smw_top_eco
ECO_PATCHES ?= eco/stream_scan_hold.patch
ECO_CHANGE  ?= eco/stream_scan_hold.tcl
ECO_DESIGN   = $(ECO)/design.json
ECO_TOP_RTL  = $(patsubst rtl/%,$(ECO)/rtl/%,$(TOP_RTL))

# A trial may start from a top routed elsewhere, in which case the
# base is used as it is and not rebuilt.
ECO_BASE        ?= $(TOP)
ECO_BASE_TARGET  = $(if $(filter $(TOP),$(ECO_BASE)),final-top)

.PHONY: eco rtl-eco synth-eco eco-top gds-eco views-eco picture-eco eco-bench eco-checks eco-paths checks-eco eco-trial \
  signoff-eco clean-eco

# The release's base layers come from make layout; the change on them
# from make eco, which synthesizes the patched RTL and builds the base
# first where it is missing.
eco: synth-eco gds-eco picture-eco

# ------------------------------------------------------------
# Patched RTL
# ------------------------------------------------------------

# Each patch must apply exactly. The design description is the top's,
# with every source taken from the patched copy.
ECO_RTL_STAMP    = $(ECO)/rtl.sha256
ECO_RTL_LOG      = $(ECO)/rtl.log
ECO_RTL_INPUTS   = $(sort $(wildcard rtl/*)) $(ECO_PATCHES) $(TOP_DESIGN)
ECO_RTL_SETTINGS = patches=$(ECO_PATCHES)
ECO_RTL_COMMAND  = rm -rf $(ECO)/rtl && cp -r rtl $(ECO)/rtl && \
  for patch in $(ECO_PATCHES); do \
    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO) < $$patch || exit 1; \
  done && \
  python3 -c 'import json, sys; \
    design = json.load(open(sys.argv[1])); \
    design["files"] = [sys.argv[2] + "/" + f if f.startswith("rtl/") else f for f in design["files"]]; \
    json.dump(design, open(sys.argv[3], "w"), indent=2)' $(TOP_DESIGN) $(ECO) $(ECO_DESIGN)

rtl-eco:
	$(call stage,ECO_RTL)

# ------------------------------------------------------------
# Synthesis of the patched top
# ------------------------------------------------------------

# The top's own synthesis stage, with its script and settings, run on
# the patched sources into the change's folder
ECO_SYNTH_STAMP    = $(ECO)/synth.sha256
ECO_SYNTH_LOG      = $(ECO)/synth.log
ECO_SYNTH_INPUTS   = $(let TOP TOP_RTL,$(ECO) $(ECO_TOP_RTL),$(TOP_SYNTH_INPUTS))
ECO_SYNTH_SETTINGS = $(TOP_SYNTH_SETTINGS)
ECO_SYNTH_COMMAND  = $(let TOP TOP_RTL,$(ECO) $(ECO_TOP_RTL),$(TOP_SYNTH_COMMAND))

synth-eco: rtl-eco $(TOP_VIEWS_TARGET)
	$(call stage,ECO_SYNTH)

# ------------------------------------------------------------
# Edit, route and extraction
# ------------------------------------------------------------

# The change runs on copies of the routed top's database and
# parasitics, which are removed once its own files are written, and
# on the top's geometry, which places the crossing streams' blocks.
# The bump sources and chain list of the base serve the change as
# they are, since no cell or pin moves.
ECO_LAYOUT_STAMP    = $(ECO)/final.sha256
ECO_LAYOUT_LOG      = $(ECO)/final.log
ECO_LAYOUT_INPUTS   = $(ECO_BASE)/final.odb $(ECO_BASE)/final.spef $(ECO_BASE)/geometry.tcl $(TOP_LAYOUT_INPUTS) \
  $(ECO_BASE)/VDD.vsrc $(ECO_BASE)/VSS.vsrc $(ECO_BASE)/scan_chains.txt flow/smw_top/eco_spares.tcl $(ECO_CHANGE)
ECO_LAYOUT_SETTINGS = $(TOP_LAYOUT_SETTINGS) change=$(ECO_CHANGE)
ECO_LAYOUT_COMMAND  = mkdir -p $(ECO) && \
  cp $(ECO_BASE)/final.odb $(ECO)/base.odb && cp $(ECO_BASE)/final.spef $(ECO)/base.spef && \
  cp $(ECO_BASE)/geometry.tcl $(ECO_BASE)/VDD.vsrc $(ECO_BASE)/VSS.vsrc $(ECO_BASE)/scan_chains.txt $(ECO)/ && \
  $(let TOP,$(ECO),$(TOP_PNR_ENV)) TOP_SDC=$(TOP_FLOW_SDC) ECO_CHANGE=$(ECO_CHANGE) \
    $(PNR) flow/smw_top/eco_spares.tcl && \
  rm -f $(ECO)/base.odb $(ECO)/base.spef

eco-top: $(ECO_BASE_TARGET)
	$(call stage,ECO_LAYOUT)

# ------------------------------------------------------------
# GDS and picture
# ------------------------------------------------------------

ECO_GDS_STAMP    = $(ECO)/gds.sha256
ECO_GDS_LOG      = $(ECO)/gds.log
ECO_GDS_INPUTS   = $(let TOP,$(ECO),$(TOP_GDS_INPUTS))
ECO_GDS_SETTINGS = $(TOP_GDS_SETTINGS)
ECO_GDS_COMMAND  = $(let TOP,$(ECO),$(TOP_GDS_COMMAND))

gds-eco: eco-top
	$(call stage,ECO_GDS)

# ------------------------------------------------------------
# Abstract, timing models and mode constraints
# ------------------------------------------------------------

# The top's own view stage, one corner or mode a session, on the
# changed layout
ECO_VIEWS_STAMP    = $(ECO)/views.sha256
ECO_VIEWS_LOG      = $(ECO)/views.log
ECO_VIEWS_INPUTS   = $(let TOP,$(ECO),$(TOP_VIEWS_INPUTS))
ECO_VIEWS_SETTINGS = $(TOP_VIEWS_SETTINGS)
ECO_VIEWS_COMMAND  = $(let TOP,$(ECO),$(TOP_VIEWS_COMMAND))

views-eco: eco-top
	$(call stage,ECO_VIEWS)

# The changed nets, highlighted over the part of the spine that holds
# them
ECO_PICTURE_STAMP    = $(ECO)/picture.sha256
ECO_PICTURE_LOG      = $(ECO)/picture.log
ECO_PICTURE_INPUTS   = $(ECO)/final.def $(ECO)/reports/eco_spares/nets.rpt $(PARTITION_LEF) flow/smw_top/eco_picture.tcl
ECO_PICTURE_SETTINGS = $(shell openroad -version)
ECO_PICTURE_COMMAND  = rm -f $(ECO)/final.png && PARTITION_LEF=$(PARTITION_LEF) PICTURE_DEF=$(ECO)/final.def \
  PICTURE_NETS=$(ECO)/reports/eco_spares/nets.rpt PICTURE_PNG=$(ECO)/final.png PICTURE_WIDTH=900 \
  QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -gui flow/smw_top/eco_picture.tcl && \
  test -s $(ECO)/final.png

picture-eco: eco-top
	$(call stage,ECO_PICTURE)

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

# The stream hold bench on the patched RTL, in a folder of its own
eco-bench: rtl-eco
	$(MAKE) --no-print-directory hold-bench TOP_DESIGN=$(ECO_DESIGN) HOLD=$(BUILD)/hold_eco

# Scan shift through every chain and the four-state run after reset,
# on the changed netlist with the base's chain list and the routed
# partition, which a trial may take from copies
ECO_BAND_NETLIST ?= $(BAND)/final.v
ECO_BAND_CHAINS  ?= $(BAND)/scan_chains.txt

eco-checks: eco-top
	status=0; \
	$(MAKE) --keep-going --no-print-directory scan-top xprop-top TOP=$(ECO) TOP_GATE_NETLIST=$(ECO)/final.v \
	  TOP_GATE_CHAINS=$(ECO_BASE)/scan_chains.txt BAND_GATE_NETLIST=$(ECO_BAND_NETLIST) \
	  BAND_GATE_CHAINS=$(ECO_BAND_CHAINS) || status=1; \
	exit $$status

# The project's checks on the changed top, as checks runs them on the
# base: scan shift and the four-state run, the shift run with moving
# band inputs, flat timing in every mode, the timing models against
# flat timing, power, cells and drop, and the spare list. Each runs
# whatever the others give.
ECO_POWER_RUN ?= $(BUILD)/power/final-eco
ECO_SPARES     = $(BUILD)/spares_eco

checks-eco: eco views-eco
	status=0; \
	$(MAKE) --no-print-directory eco-bench || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory shift-hold || status=1; \
	$(MAKE) --no-print-directory shift-hold-power || status=1; \
	$(MAKE) --no-print-directory flat-timing-top TOP=$(ECO) || status=1; \
	$(MAKE) --no-print-directory eco-paths || status=1; \
	$(MAKE) --no-print-directory views-check TOP=$(ECO) VIEWS_CHECK=$(BUILD)/views_check_eco || status=1; \
	$(MAKE) --no-print-directory power TOP=$(ECO) POWER_RUN=$(ECO_POWER_RUN) POWER_STAGE=final \
	  POWER_BAND_SPEF=$(BAND)/final.spef POWER_TOP_SPEF=$(ECO)/final.spef || status=1; \
	$(MAKE) --no-print-directory spares-top TOP=$(ECO) SPARES=$(ECO_SPARES) || status=1; \
	exit $$status

# Shift mode must time the scan enable's new paths through the used
# OR2 cells at every corner, with positive setup and hold slack. The
# base has none, and fails this.
ECO_PATHS_DIR ?= $(ECO)/flat

eco-paths:
	status=0; \
	for corner in $(FLAT_CORNERS); do \
	  table=$(ECO_PATHS_DIR)/shift_$${corner}_paths.tsv; \
	  awk -F'\t' '$$1 == "scan_en_through_spare_or2" { found = 1; if ($$2 == "none" || $$4 == "none" || $$2 < 0 || $$4 < 0) bad = 1 } \
	    END { exit !found || bad }' $$table || { echo "eco-paths: no path from scan_en through the OR2 cells with positive slack in $$table"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "ECO PATHS PASS"; else echo "ECO PATHS FAIL"; fi; \
	exit $$status

# A trial of the change's base layers, timing, routing and function,
# in a folder of its own
ECO_TRIAL_OUT ?= $(BUILD)/so_eco_trial

eco-trial: eco
	rm -rf $(ECO_TRIAL_OUT)
	signoff run -j $(SIGNOFF_JOBS_TOP) signoff/smw_top_eco.toml -D base=$(ECO_BASE) \
	  --only frozen,slack,routing,equiv --out $(ECO_TRIAL_OUT)

# The shipped top, with every check. The partition's passing run on
# the same GDS must come first.
SIGNOFF_JOBS_ECO ?= $(SIGNOFF_JOBS_TOP)

signoff-eco: eco views-eco
	signoff run -j $(SIGNOFF_JOBS_ECO) signoff/smw_top_eco.toml -D base=$(ECO_BASE) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_OUT)/smw_top_eco

clean-eco:
	rm -rf $(ECO)
