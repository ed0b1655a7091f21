# ============================================================
# shift_hold.mk : band streams held closed in scan shift
# ============================================================

# The top's scan shift run, with every band stream input toggled at
# random in every cycle and every partition's band pins watched. A
# run's folder is named after the netlist's folder and file
# (build/shift_hold/smw_top_final), and holds the summary, the log
# and the activity of the shift from the cycle in which every chain is
# full.
SHIFT_HOLD        := $(BUILD)/shift_hold
SHIFT_HOLD_NAME    = $(notdir $(patsubst %/,%,$(dir $(1))))_$(basename $(notdir $(1)))
SHIFT_HOLD_RUN    ?= $(SHIFT_HOLD)/$(call SHIFT_HOLD_NAME,$(TOP_GATE_NETLIST))
SHIFT_HOLD_TOGGLE  = --toggle 'band[0-7]_valid' --toggle 'band[0-7]_data'
SHIFT_HOLD_WATCH   = --watch 'u_band*/band_valid=0' --watch 'u_band*/band_data=0'


.PHONY: shift-hold shift-hold-top shift-hold-power shift-hold-power-top shift-hold-check

# ------------------------------------------------------------
# Shift run of the top
# ------------------------------------------------------------

shift-hold-top:
	python3 scripts/scan_shift.py --top smw_top --netlist $(TOP_GATE_NETLIST) --netlist $(BAND_GATE_NETLIST) \
	  --chains $(TOP_GATE_CHAINS) $(TOP_NESTED) $(GATE_MODELS) --clock clk --clock reg_clk $(SCAN_HOLD) \
	  --hold rst_n=1 --hold reg_rst_n=1 $(SHIFT_HOLD_TOGGLE) $(SHIFT_HOLD_WATCH) \
	  --activity $(SHIFT_HOLD_RUN)/shift.saif --simulator '$(SIM_ACTIVITY)' --out $(SHIFT_HOLD_RUN)

# The routed top must hold every band pin still through the whole
# shift, with every chain shifting.
shift-hold:
	if $(MAKE) --no-print-directory shift-hold-top TOP_GATE_NETLIST=$(TOP)/final.v \
	    BAND_GATE_NETLIST=$(BAND)/final.v TOP_GATE_CHAINS=$(TOP)/scan_chains.txt; then \
	  echo "SHIFT HOLD PASS"; \
	else \
	  echo "SHIFT HOLD FAIL"; exit 1; \
	fi

# ------------------------------------------------------------
# Power in shift
# ------------------------------------------------------------

# Typical-corner power of the top's own cells and of partition u_band0
# from a shift run's activity, with the routed layouts and their
# extracted parasitics. TOP_LAYOUT names the top's folder.
TOP_LAYOUT         ?= $(TOP)
SHIFT_POWER_ENV     = FLOW_DIR=$(CURDIR)/flow FLOW_THREADS=$(THREADS) POWER_SAIF=$(SHIFT_HOLD_RUN)/shift.saif

shift-hold-power-top:
	mkdir -p $(SHIFT_HOLD_RUN)/power
	$(SHIFT_POWER_ENV) POWER_OUT=$(SHIFT_HOLD_RUN)/power/top POWER_DEF=$(TOP_LAYOUT)/final.def \
	  POWER_SPEF=$(TOP_LAYOUT)/final.spef POWER_SCOPES=scan_shift_tb/dut \
	  PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB=$(PARTITION_VIEWS)/smw_band_typical.lib \
	  $(PNR) flow/power/power.tcl > $(SHIFT_HOLD_RUN)/power/top.log 2>&1 || \
	  (tail -n 5 $(SHIFT_HOLD_RUN)/power/top.log; exit 1)
	$(SHIFT_POWER_ENV) POWER_OUT=$(SHIFT_HOLD_RUN)/power/band POWER_DEF=$(BAND)/final.def \
	  POWER_SPEF=$(BAND)/final.spef POWER_SCOPES=scan_shift_tb/dut/u_band0 \
	  $(PNR) flow/power/power.tcl > $(SHIFT_HOLD_RUN)/power/band.log 2>&1 || \
	  (tail -n 5 $(SHIFT_HOLD_RUN)/power/band.log; exit 1)

# Power of the routed top's shift run
shift-hold-power:
	$(MAKE) --no-print-directory shift-hold-power-top TOP_LAYOUT=$(TOP) \
	  SHIFT_HOLD_RUN=$(SHIFT_HOLD)/$(call SHIFT_HOLD_NAME,$(TOP)/final.v)
	python3 scripts/shift_power.py --run top=$(SHIFT_HOLD)/$(call SHIFT_HOLD_NAME,$(TOP)/final.v) \
	  --out $(SHIFT_HOLD)/power.txt

# ------------------------------------------------------------
# Any netlist
# ------------------------------------------------------------

# Used by the tests on small netlists: GATE_NETLIST, GATE_TOP,
# GATE_CHAINS, GATE_OUT, and GATE_ARGS for clocks, holds, toggled
# inputs and watched pins. The activity goes to GATE_OUT/shift.saif.
shift-hold-check:
	python3 scripts/scan_shift.py --top $(GATE_TOP) --netlist $(GATE_NETLIST) --chains $(GATE_CHAINS) \
	  $(GATE_ARGS) --activity $(GATE_OUT)/shift.saif --simulator '$(SIM_ACTIVITY)' --out $(GATE_OUT)
