# ============================================================
# power.mk : activity, power, cell figures and IR drop
# ============================================================

# Placed databases by default. A routed run names the stage of each
# level and its extracted parasitics, for example
#   make power POWER_STAGE=final POWER_BAND_SPEF=build/smw_band/final.spef
POWER_STAGE           ?= placed
POWER_BAND_STAGE      ?= $(POWER_STAGE)
POWER_TOP_STAGE       ?= $(POWER_STAGE)
POWER_BAND_SPEF       ?=
POWER_TOP_SPEF        ?=
POWER_PARTITION_VIEWS ?= $(PARTITION_VIEWS)
POWER_RUN             ?= $(BUILD)/power/$(POWER_BAND_STAGE)-$(POWER_TOP_STAGE)
POWER_TESTS            = workload idle partial

POWER_COPY  = $(POWER_RUN)/inputs
POWER_BENCH = tb/smw_tb.sv
POWER_BANDS = $(foreach band,0 1 2 3 4 5 6 7,smw_tb/dut/u_band$(band))
POWER_ENV   = FLOW_DIR=$(CURDIR)/flow FLOW_THREADS=$(THREADS)

.PHONY: power power-inputs power-activity power-levels power-level power-report power-cells power-ir power-ir-level \
  power-summary

# Each step can also run alone on the outputs of the steps before it.
# A missed target fails the whole run, but only after every step has
# given its figures.
power:
	@$(POWER_FRESH)
	status=0; \
	$(MAKE) --no-print-directory power-report || status=1; \
	$(MAKE) --no-print-directory power-cells || status=1; \
	$(MAKE) --no-print-directory power-ir || status=1; \
	$(MAKE) --no-print-directory power-summary || status=1; \
	exit $$status

# ------------------------------------------------------------
# Inputs
# ------------------------------------------------------------

# The layout flows rewrite their outputs in place, so every power
# step reads a copy, taken once for each run folder. A stage that
# writes no netlist, such as the clock tree, gets one from its DEF.
# A run folder whose copies differ from the layout files now named is
# taken again, so that a new layout is never reported on old copies.
POWER_FRESH = test -f $(POWER_RUN)/inputs.sha256 || exit 0; \
  for pair in band.def:$(BAND)/$(POWER_BAND_STAGE).def top.def:$(TOP)/$(POWER_TOP_STAGE).def \
      $(if $(wildcard $(BAND)/$(POWER_BAND_STAGE).v),band.v:$(BAND)/$(POWER_BAND_STAGE).v) \
      $(if $(wildcard $(TOP)/$(POWER_TOP_STAGE).v),top.v:$(TOP)/$(POWER_TOP_STAGE).v) \
      $(if $(POWER_BAND_SPEF),band.spef:$(POWER_BAND_SPEF)) $(if $(POWER_TOP_SPEF),top.spef:$(POWER_TOP_SPEF)) \
      smw_band.lef:$(POWER_PARTITION_VIEWS)/smw_band.lef; do \
    cmp -s $(POWER_COPY)/$${pair%%:*} $${pair\#*:} || \
      { echo "power: $${pair\#*:} differs from the copy in $(POWER_RUN), which is taken again"; \
        rm -f $(POWER_RUN)/inputs.sha256; exit 0; }; \
  done

power-inputs:
	@$(POWER_FRESH)
	$(MAKE) --no-print-directory $(POWER_RUN)/inputs.sha256

POWER_NETLIST = if [ -f $(1)/$(2).v ]; then cp $(1)/$(2).v $(POWER_COPY)/$(3).v; else \
  $(POWER_ENV) NETLIST_DEF=$(POWER_COPY)/$(3).def NETLIST_OUT=$(POWER_COPY)/$(3).v \
  $(if $(filter top,$(3)),PARTITION_LEF=$(POWER_COPY)/smw_band.lef PARTITION_LIB=$(POWER_COPY)/smw_band_typical.lib) \
  $(PNR) flow/power/netlist.tcl > $(POWER_RUN)/netlist_$(3).log 2>&1 || \
  (tail -n 5 $(POWER_RUN)/netlist_$(3).log; rm -f $(POWER_COPY)/$(3).v; exit 1); fi

$(POWER_RUN)/inputs.sha256:
	mkdir -p $(POWER_COPY)
	cp $(POWER_PARTITION_VIEWS)/smw_band.lef $(POWER_PARTITION_VIEWS)/smw_band_typical.lib $(POWER_COPY)/
	cp $(BAND)/$(POWER_BAND_STAGE).def $(POWER_COPY)/band.def
	cp $(TOP)/$(POWER_TOP_STAGE).def $(POWER_COPY)/top.def
	$(call POWER_NETLIST,$(BAND),$(POWER_BAND_STAGE),band)
	$(call POWER_NETLIST,$(TOP),$(POWER_TOP_STAGE),top)
	cp $(TOP)/VDD.vsrc $(TOP)/VSS.vsrc $(POWER_BENCH) $(POWER_COPY)/
	$(if $(POWER_BAND_SPEF),cp $(POWER_BAND_SPEF) $(POWER_COPY)/band.spef,rm -f $(POWER_COPY)/band.spef)
	$(if $(POWER_TOP_SPEF),cp $(POWER_TOP_SPEF) $(POWER_COPY)/top.spef,rm -f $(POWER_COPY)/top.spef)
	sha256sum $(POWER_COPY)/* > $@

# ------------------------------------------------------------
# Activity
# ------------------------------------------------------------

POWER_SAIFS = $(foreach test,$(POWER_TESTS),$(POWER_RUN)/activity/$(test)/$(test).saif)

power-activity: $(POWER_SAIFS)

# In the simulator the bench's closing register checks take about 290
# cycles longer than in Verilator, so the partial run can reach its
# watchdog after its last record. Such a run is taken, and noted.
$(POWER_RUN)/activity/%.saif: $(POWER_RUN)/inputs.sha256
	python3 scripts/power_activity.py --late-watchdog --test $(notdir $*) --design $(TOP_DESIGN) \
	  $(addprefix --bench $(POWER_COPY)/,$(notdir $(POWER_BENCH))) \
	  --netlist $(POWER_COPY)/top.v --netlist $(POWER_COPY)/band.v --model sim/fakeram7_64x256.sv \
	  --rtl-model sim/ICGx1_ASAP7_75t_R.sv --simulator '$(SIM_ACTIVITY)' --out $(dir $@)

# ------------------------------------------------------------
# Power of each level and run
# ------------------------------------------------------------

# Random samples toggle each bit every second cycle.
POWER_STREAM_RATE ?= 0.5

POWER_TEST  ?= workload
POWER_LEVEL ?= band
POWER_SAIF   = $(POWER_RUN)/activity/$(POWER_TEST)/$(POWER_TEST).saif

POWER_LEVEL_band = POWER_DEF=$(POWER_COPY)/band.def \
  POWER_SPEF=$(wildcard $(POWER_COPY)/band.spef) POWER_SCOPES="$(POWER_BANDS)" \
  POWER_STREAM_CELLS=$(POWER_RUN)/cells/partition_stream_cells.txt
POWER_LEVEL_top  = POWER_DEF=$(POWER_COPY)/top.def \
  POWER_SPEF=$(wildcard $(POWER_COPY)/top.spef) POWER_SCOPES=smw_tb/dut \
  PARTITION_LEF=$(POWER_COPY)/smw_band.lef PARTITION_LIB=$(POWER_COPY)/smw_band_typical.lib \
  POWER_STREAM_CELLS=$(POWER_RUN)/cells/stream_cells.txt

power-levels: power-activity $(POWER_RUN)/cells/cells.json
	for test in $(POWER_TESTS); do \
	  for level in band top; do \
	    $(MAKE) --no-print-directory power-level POWER_TEST=$$test POWER_LEVEL=$$level || exit 1; \
	  done; \
	done

# The share of each run in which a band's hold is open is the share in
# which its partition's acq_write is high.
power-level:
	mkdir -p $(POWER_RUN)/$(POWER_TEST)
	python3 scripts/power_report.py --runs $(POWER_RUN) --open-of $(POWER_SAIF) $(addprefix --scope ,$(POWER_BANDS)) \
	  --out $(POWER_RUN)/activity/$(POWER_TEST)/open.txt
	$(POWER_ENV) POWER_SAIF=$(POWER_SAIF) POWER_OUT=$(POWER_RUN)/$(POWER_TEST)/$(POWER_LEVEL) $(POWER_LEVEL_$(POWER_LEVEL)) \
	  POWER_STREAM_RATE=$(POWER_STREAM_RATE) POWER_STREAM_OPEN=$(POWER_RUN)/activity/$(POWER_TEST)/open.txt \
	  $(PNR) flow/power/power.tcl > $(POWER_RUN)/$(POWER_TEST)/$(POWER_LEVEL).log 2>&1 || \
	  (tail -n 5 $(POWER_RUN)/$(POWER_TEST)/$(POWER_LEVEL).log; exit 1)

# The first run is full load, against which the others are measured.
power-report: power-levels
	python3 scripts/power_report.py --runs $(POWER_RUN) $(addprefix --test ,$(POWER_TESTS)) \
	  --band-netlist $(POWER_COPY)/band.v --top-netlist $(POWER_COPY)/top.v $(addprefix --scope ,$(POWER_BANDS)) \
	  --out $(POWER_RUN)/report

# ------------------------------------------------------------
# Gated flops, SLVT, utilization and channels
# ------------------------------------------------------------

POWER_CELLS = python3 scripts/cell_figures.py --top-netlist $(POWER_COPY)/top.v --band-netlist $(POWER_COPY)/band.v \
  --top-clock clk --top-clock reg_clk --band-clock clk \
  --root-gate 'u_root_gates.u_band*_gate.*' --root-gate 'u_root_gates.u_port*_gate.*' \
  --stream-prefix band --band-stream-prefix band_ --band-def $(POWER_COPY)/band.def --top-def $(POWER_COPY)/top.def \
  $(addprefix --lef ,$(KIT_LEFS) $(POWER_COPY)/smw_band.lef) --out $(POWER_RUN)/cells

power-cells: $(POWER_RUN)/inputs.sha256
	$(POWER_CELLS)

# The power runs need only the lists of band-stream cells, which a run
# that misses a target (exit 1) writes too.
$(POWER_RUN)/cells/cells.json: $(POWER_RUN)/inputs.sha256
	$(POWER_CELLS) || [ $$? -eq 1 ]

# ------------------------------------------------------------
# IR drop
# ------------------------------------------------------------

IR_LEVEL ?= band
IR_band   = IR_DEF=$(POWER_COPY)/band.def \
  IR_SPEF=$(wildcard $(POWER_COPY)/band.spef)
IR_top    = IR_DEF=$(POWER_COPY)/top.def \
  IR_SPEF=$(wildcard $(POWER_COPY)/top.spef) IR_VSRC=$(POWER_COPY) \
  PARTITION_LEF=$(POWER_COPY)/smw_band.lef PARTITION_LIB=$(POWER_COPY)/smw_band_typical.lib

# Each level is held to its sign-off limit, and the two levels'
# worst drops together to 3% per rail at 1.25 times full-load power.
IR_LIMIT  = $(shell sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' signoff/$(1).limits.toml)
IR_BUDGET ?= 3.0
IR_LOAD   ?= 1.25

power-ir:
	$(MAKE) --no-print-directory power-ir-level IR_LEVEL=band
	$(MAKE) --no-print-directory power-ir-level IR_LEVEL=top
	python3 scripts/ir_map.py --level smw_band=$(POWER_RUN)/ir/band:$(call IR_LIMIT,smw_band) \
	  --level smw_top=$(POWER_RUN)/ir/top:$(call IR_LIMIT,smw_top) --partitions 'smw_top=u_band*' \
	  --hierarchy smw_top,smw_band --budget $(IR_BUDGET) --load $(IR_LOAD) --out $(POWER_RUN)/ir

# Full load, with the SRAM and partition powers of the power report
power-ir-level:
	mkdir -p $(POWER_RUN)/ir
	$(POWER_ENV) IR_LEVEL=$(IR_LEVEL) IR_SAIF=$(POWER_RUN)/activity/workload/workload.saif \
	  IR_POWERS=$(POWER_RUN)/report IR_OUT=$(POWER_RUN)/ir/$(IR_LEVEL) $(IR_$(IR_LEVEL)) \
	  $(PNR) flow/power/ir.tcl > $(POWER_RUN)/ir/$(IR_LEVEL).log 2>&1 || \
	  (tail -n 5 $(POWER_RUN)/ir/$(IR_LEVEL).log; exit 1)

# ------------------------------------------------------------
# Summary
# ------------------------------------------------------------

# Power, cell and IR figures of the run with the activity files behind
# them, as report/summary.txt and report/summary.csv
power-summary:
	python3 scripts/power_report.py --runs $(POWER_RUN) --summary --out $(POWER_RUN)/report
