# ============================================================
# signoff.mk : full rebuild, sign-off and hand-off views
# ============================================================

SIGNOFF_OUT       := $(BUILD)/signoff
SIGNOFF_JOBS_BAND ?= 4
SIGNOFF_JOBS_TOP  ?= 12
SIGNOFF_FLAGS     ?= --record
HANDOFF         := $(BUILD)/handoff

.PHONY: layout signoff signoff-band signoff-top checks handoff handoff-power views-check spares spares-band spares-top

# ------------------------------------------------------------
# Both levels to GDS
# ------------------------------------------------------------

layout: gds-band views-band picture-band gds-top views-top

# ------------------------------------------------------------
# Project checks on the layout netlists
# ------------------------------------------------------------

# Every check runs whatever the others give, and the target fails if
# any of them does.
checks: layout
	status=0; \
	$(MAKE) --keep-going scan-band scan-top xprop-band xprop-top \
	  BAND_GATE_NETLIST=$(BAND)/final.v TOP_GATE_NETLIST=$(TOP)/final.v || status=1; \
	$(MAKE) equiv-band BAND_EQUIV_FROM=final || status=1; \
	$(MAKE) shift-hold || status=1; \
	$(MAKE) shift-hold-power || status=1; \
	$(MAKE) flat-timing-top || status=1; \
	$(MAKE) views-check || status=1; \
	$(MAKE) power POWER_STAGE=final POWER_BAND_SPEF=$(BAND)/final.spef POWER_TOP_SPEF=$(TOP)/final.spef || status=1; \
	$(MAKE) spares || status=1; \
	exit $$status

# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------

# The list and figures of each level's spare cells on its final
# layout, checked against the cluster of the level's settings. The
# top's blocks need the partition's abstract.
SPARES      = $(BUILD)/spares
SPARE_LIST  = python3 scripts/spare_list.py $(addprefix --lef ,$(KIT_LEFS))
SPARES_BAND = $(SPARE_LIST) --def $(BAND)/final.def --settings flow/asap7.tcl --settings flow/smw_band/settings.tcl
SPARES_TOP  = $(SPARE_LIST) --lef $(BAND)/views/smw_band.lef --def $(TOP)/final.def \
  --settings flow/asap7.tcl --settings flow/smw_top/settings.tcl

spares:
	status=0; \
	$(MAKE) --no-print-directory spares-band || status=1; \
	$(MAKE) --no-print-directory spares-top || status=1; \
	exit $$status

spares-band:
	$(SPARES_BAND) --out $(SPARES)/smw_band

spares-top:
	$(SPARES_TOP) --out $(SPARES)/smw_top

# ------------------------------------------------------------
# Sign-off, one level at a time
# ------------------------------------------------------------

# Each level is judged whatever the other's verdict, and the target
# fails if either does not pass.
# Each run records its figures in runs/signoff.csv. A release run
# (SIGNOFF_FLAGS=--release) compares its figures with that record
# instead, so the record of the same layout must be committed first.
signoff-band: layout
	signoff run -j $(SIGNOFF_JOBS_BAND) signoff/smw_band.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/smw_band

signoff-top: layout
	signoff run -j $(SIGNOFF_JOBS_TOP) signoff/smw_top.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/smw_top

# The top's sign-off looks for a passing run of the partition on the
# same GDS, so the partition is judged first. SIGNOFF_PARALLEL=2 runs
# the project checks beside it.
SIGNOFF_PARALLEL ?= 1

signoff: layout
	status=0; \
	$(MAKE) --keep-going -j$(SIGNOFF_PARALLEL) checks signoff-band || status=1; \
	$(MAKE) --keep-going signoff-top || status=1; \
	exit $$status

# ------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------

# One folder a level, each file under the level's name, and the
# power and IR figures of the run made on exactly these layouts.
HANDOFF_TOP       ?= $(TOP)
HANDOFF_POWER_RUN ?= $(BUILD)/power/final-final
HANDOFF_SCAN_ARGS  = $(addprefix --lef ,$(KIT_LEFS)) --stitch-list smw_band=$(BAND)/scan_chains.txt
HANDOFF_TOP_GROUPS = --group '^band[0-9]+_' --group '^rec[0-9]+_' --group '^axi_' --group '^trig_' --group '^ts_'
HANDOFF_BAND_GROUPS = --group '^band_' --group '^link_' --group '^cfg_' --group '^cmd_' --group '^acq_'

# The tester holds these in shift beyond the constraints' own case
# analysis, as the scan shift runs do.
HANDOFF_SHIFT_HOLDS = --hold shift:scan_en=1 --hold shift:rst_n=1 --hold shift:reg_rst_n=1

# Layout, netlist and parasitics of a level
HANDOFF_LAYOUT = mkdir -p $(2)/layout $(2)/netlist $(2)/parasitics && \
  cp $(1)/final.odb $(2)/layout/$(3).odb && cp $(1)/final.def $(2)/layout/$(3).def && \
  cp $(1)/final.gds $(2)/layout/$(3).gds && cp $(1)/final.v $(2)/netlist/$(3).v && \
  cp $(1)/final.spef $(2)/parasitics/$(3).spef

# Timing models, with their worst arcs and the check that each faster
# corner gives shorter clock-to-output
HANDOFF_TIMING = mkdir -p $(2)/timing && \
  cp $(foreach corner,slow typical fast,$(1)/views/$(3)_$(corner).lib) $(2)/timing/ && \
  python3 scripts/model_arcs.py $(foreach corner,slow typical fast,--model $(corner)=$(2)/timing/$(3)_$(corner).lib) \
    --out $(2)/timing/$(3)_arcs.txt > /dev/null

# The power run's figures, and the activity each came from
HANDOFF_POWER = mkdir -p $(2)/power && \
  cp $(HANDOFF_POWER_RUN)/report/power.rpt $(HANDOFF_POWER_RUN)/report/power.json \
    $(HANDOFF_POWER_RUN)/report/summary.txt $(HANDOFF_POWER_RUN)/report/summary.csv $(HANDOFF_POWER_RUN)/ir/ir.rpt \
    $(HANDOFF_POWER_RUN)/ir/$(1)_VDD.png $(HANDOFF_POWER_RUN)/ir/$(1)_VSS.png $(2)/power/ && \
  { printf 'power run   %s\n' $(notdir $(HANDOFF_POWER_RUN)); \
    printf 'testbench   %s  sha256 %s\n' smw_tb.sv $$(sha256sum < $(HANDOFF_POWER_RUN)/inputs/smw_tb.sv | cut -c1-64); \
    for test in $(POWER_TESTS); do \
      folder=$(HANDOFF_POWER_RUN)/activity/$$test; \
      printf '\n%s\n' $$test; \
      printf '  plusargs %s\n' "$$(grep -o ' +[a-z_]*=[^ ]*' $$folder/netlist_from.cmd | tr -d '\n')"; \
      python3 -c 'import json, sys; run = json.load(open(sys.argv[1])); \
        print("  window   ", run["from_ns"], "to", run["to_ns"], "ns,", run["kind"] + ", scope", run["scope"])' \
        $$folder/$$test.json; \
      printf '  activity  %s  sha256 %s\n' $$test.saif $$(sha256sum < $$folder/$$test.saif | cut -c1-64); \
    done; } > $(2)/power/activity.txt

# The power run copies its inputs once, so a run left from an earlier
# layout is refused rather than handed off.
handoff-power: layout
	test -s $(HANDOFF_POWER_RUN)/ir/ir.rpt || $(MAKE) --no-print-directory power POWER_STAGE=final TOP=$(HANDOFF_TOP) \
	  POWER_RUN=$(HANDOFF_POWER_RUN) POWER_BAND_SPEF=$(BAND)/final.spef POWER_TOP_SPEF=$(HANDOFF_TOP)/final.spef || \
	  echo "handoff: the power run missed a target, as its report says"
	test -s $(HANDOFF_POWER_RUN)/report/power.rpt && test -s $(HANDOFF_POWER_RUN)/ir/ir.rpt
	for pair in top.def:$(HANDOFF_TOP)/final.def band.def:$(BAND)/final.def top.spef:$(HANDOFF_TOP)/final.spef \
	    band.spef:$(BAND)/final.spef top.v:$(HANDOFF_TOP)/final.v band.v:$(BAND)/final.v; do \
	  cmp -s $(HANDOFF_POWER_RUN)/inputs/$${pair%%:*} $${pair#*:} || \
	    { echo "handoff: $(HANDOFF_POWER_RUN) was made on another $${pair#*:}"; exit 1; }; \
	done

handoff: layout handoff-power
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)

	$(call HANDOFF_LAYOUT,$(BAND),$(HANDOFF)/smw_band,smw_band)
	$(call HANDOFF_TIMING,$(BAND),$(HANDOFF)/smw_band,smw_band)
	mkdir -p $(HANDOFF)/smw_band/abstract $(HANDOFF)/smw_band/constraints $(HANDOFF)/smw_band/test
	cp $(BAND)/views/smw_band.lef $(HANDOFF)/smw_band/abstract/
	python3 scripts/port_table.py --lef $(BAND)/views/smw_band.lef --macro smw_band $(HANDOFF_BAND_GROUPS) \
	  --csv $(HANDOFF)/smw_band/abstract/smw_band_ports.csv --rst $(HANDOFF)/smw_band/abstract/smw_band_ports.rst
	cp constraints/smw_band/func.sdc constraints/smw_band/shift.sdc constraints/smw_band/capture.sdc \
	  constraints/smw_band/smw_band.sdc constraints/smw_band/views.sdc $(HANDOFF)/smw_band/constraints/
	python3 scripts/scan_description.py --top smw_band --netlist $(BAND)/final.v $(HANDOFF_SCAN_ARGS) \
	  --csv $(HANDOFF)/smw_band/test/smw_band_scan_chains.csv
	$(call HANDOFF_POWER,smw_band,$(HANDOFF)/smw_band)
	$(SPARES_BAND) --out $(HANDOFF)/smw_band/spares

	$(call HANDOFF_LAYOUT,$(HANDOFF_TOP),$(HANDOFF)/smw_top,smw_top)
	$(call HANDOFF_TIMING,$(HANDOFF_TOP),$(HANDOFF)/smw_top,smw_top)
	mkdir -p $(HANDOFF)/smw_top/abstract $(HANDOFF)/smw_top/constraints/source $(HANDOFF)/smw_top/test
	cp $(HANDOFF_TOP)/views/smw_top.lef $(HANDOFF)/smw_top/abstract/
	python3 scripts/port_table.py --lef $(HANDOFF_TOP)/views/smw_top.lef --macro smw_top $(HANDOFF_TOP_GROUPS) \
	  --csv $(HANDOFF)/smw_top/abstract/smw_top_ports.csv --rst $(HANDOFF)/smw_top/abstract/smw_top_ports.rst
	cp $(foreach mode,$(TOP_VIEW_MODES),$(HANDOFF_TOP)/views/smw_top_$(mode).sdc) $(HANDOFF)/smw_top/constraints/
	cp constraints/smw_top/func.sdc constraints/smw_top/shift.sdc constraints/smw_top/capture.sdc \
	  constraints/smw_top/smw_top.sdc constraints/smw_top/views.sdc $(HANDOFF)/smw_top/constraints/source/
	python3 scripts/scan_description.py --top smw_top --partition smw_band --netlist $(HANDOFF_TOP)/final.v \
	  --netlist $(BAND)/final.v $(HANDOFF_SCAN_ARGS) --stitch-list smw_top=$(HANDOFF_TOP)/scan_chains.txt \
	  --csv $(HANDOFF)/smw_top/test/smw_top_scan_chains.csv --settings $(HANDOFF)/smw_top/test/smw_top_test_modes.txt \
	  $(foreach mode,$(TOP_VIEW_MODES),--mode-sdc $(mode)=$(HANDOFF_TOP)/views/smw_top_$(mode).sdc) $(HANDOFF_SHIFT_HOLDS)
	$(call HANDOFF_POWER,smw_top,$(HANDOFF)/smw_top)
	cp $(HANDOFF_TOP)/VDD.vsrc $(HANDOFF_TOP)/VSS.vsrc $(HANDOFF)/smw_top/power/
	$(let TOP,$(HANDOFF_TOP),$(SPARES_TOP)) --out $(HANDOFF)/smw_top/spares

	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

# ------------------------------------------------------------
# Timing models against flat timing
# ------------------------------------------------------------

# Each level's models are compared with flat timing of the routed
# level on the views' constraints, one corner a session. The target
# reads the routed levels and their views as they stand and never
# starts a layout stage. Only the stitched parasitics are remade when
# older than their sources.
VIEWS_CHECK            = $(BUILD)/views_check
VIEWS_CHECK_CORNERS    = slow typical fast
VIEWS_CHECK_TOLERANCE ?= 3
VIEWS_CHECK_SKIP       = ^(scan_|test_mode)
VIEWS_CHECK_THREADS   ?= 2
VIEWS_CHECK_PNR        = FLOW_THREADS=$(VIEWS_CHECK_THREADS) \
  $(subst -threads $(THREADS),-threads $(VIEWS_CHECK_THREADS),$(PNR))
VIEWS_CHECK_INPUTS     = $(BAND)/final.v $(BAND)/final.spef $(TOP)/final.v $(TOP)/final.spef \
  $(foreach corner,$(VIEWS_CHECK_CORNERS),$(BAND)/views/smw_band_$(corner).lib $(TOP)/views/smw_top_$(corner).lib)

views-check:
	@missing=0; \
	for file in $(VIEWS_CHECK_INPUTS); do \
	  test -s $$file || { echo "views-check: $$file is missing"; missing=1; }; \
	done; \
	test $$missing = 0 || { echo "views-check: route both levels and write their views first"; exit 1; }
	$(MAKE) --no-print-directory $(FLAT)/flat.spef
	rm -rf $(VIEWS_CHECK)
	mkdir -p $(VIEWS_CHECK)
	status=0; \
	for corner in $(VIEWS_CHECK_CORNERS); do \
	  CHECK_SKIP='$(VIEWS_CHECK_SKIP)' CHECK_LEVEL=smw_band CHECK_CORNER=$$corner CHECK_NETLISTS="$(BAND)/final.v" CHECK_SPEF=$(BAND)/final.spef \
	    CHECK_SDC=$(BAND_VIEW_SDC) CHECK_OUT=$(VIEWS_CHECK)/smw_band_$$corner.tsv \
	    $(VIEWS_CHECK_PNR) flow/model_check.tcl > $(VIEWS_CHECK)/smw_band_$$corner.log 2>&1 || \
	    { echo "views-check: smw_band $$corner failed, see $(VIEWS_CHECK)/smw_band_$$corner.log"; status=1; }; \
	  CHECK_SKIP='$(VIEWS_CHECK_SKIP)' CHECK_LEVEL=smw_top CHECK_CORNER=$$corner CHECK_NETLISTS="$(BAND)/final.v $(TOP)/final.v" \
	    CHECK_SPEF=$(FLAT)/flat.spef CHECK_SDC=$(TOP_VIEW_SDC) CHECK_OUT=$(VIEWS_CHECK)/smw_top_$$corner.tsv \
	    $(VIEWS_CHECK_PNR) flow/model_check.tcl > $(VIEWS_CHECK)/smw_top_$$corner.log 2>&1 || \
	    { echo "views-check: smw_top $$corner failed, see $(VIEWS_CHECK)/smw_top_$$corner.log"; status=1; }; \
	done; \
	for pair in $(BAND):smw_band $(TOP):smw_top; do \
	  folder=$${pair%%:*}; level=$${pair#*:}; \
	  python3 scripts/model_check.py --level $$level --tolerance $(VIEWS_CHECK_TOLERANCE) --skip '$(VIEWS_CHECK_SKIP)' --out $(VIEWS_CHECK)/$$level.txt \
	    $(foreach corner,$(VIEWS_CHECK_CORNERS),--model $(corner)=$$folder/views/$${level}_$(corner).lib \
	      --flat $(corner)=$(VIEWS_CHECK)/$${level}_$(corner).tsv) || status=1; \
	done; \
	exit $$status
