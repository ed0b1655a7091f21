# ============================================================
# scan.mk : scan shift and four-state runs of layout netlists
# ============================================================

# Each target takes the netlist that its variable names, placed by
# default, so that a later stage is checked by naming its netlist
# (BAND_GATE_NETLIST=build/smw_band/final.v). A run's folder is named
# after the netlist, and holds the log and a summary.
BAND_GATE_NETLIST ?= $(BAND)/placed.v
BAND_GATE_CHAINS  ?= $(BAND)/scan_chains.txt
TOP_GATE_NETLIST  ?= $(TOP)/placed.v
TOP_GATE_CHAINS   ?= $(TOP)/scan_chains.txt
GATE_MODELS        = --model sim/fakeram7_64x256.sv
GATE_RUN_NAME      = $(basename $(notdir $(1)))

.PHONY: scan-band scan-top xprop-band xprop-top scan-check xprop-check

# ------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------

SCAN_HOLD = --hold scan_en=1 --hold test_mode=1

scan-band:
	python3 scripts/scan_shift.py --top smw_band --netlist $(BAND_GATE_NETLIST) --chains $(BAND_GATE_CHAINS) \
	  $(GATE_MODELS) --clock clk $(SCAN_HOLD) --hold rst_n=1 \
	  --simulator '$(SIM_GATE)' --out $(BAND)/scan_$(call GATE_RUN_NAME,$(BAND_GATE_NETLIST))

# The partitions' chains reach the top's scan ports above the top's
# own chains, in the order of the partition instances.
TOP_OWN_CHAINS  = $(shell sed -n 's/.*TOP_SCAN_CHAINS *= *\([0-9]*\);.*/\1/p' rtl/smw_pkg.sv)
BAND_CHAINS     = $(shell sed -n 's/.*BAND_SCAN_CHAINS *= *\([0-9]*\);.*/\1/p' rtl/smw_pkg.sv)
TOP_NESTED      = $(foreach band,0 1 2 3 4 5 6 7,\
  --nested u_band$(band):$(shell echo $$(($(TOP_OWN_CHAINS) + $(band) * $(BAND_CHAINS)))):$(BAND_GATE_CHAINS))

scan-top:
	python3 scripts/scan_shift.py --top smw_top --netlist $(TOP_GATE_NETLIST) --netlist $(BAND_GATE_NETLIST) \
	  --chains $(TOP_GATE_CHAINS) $(TOP_NESTED) $(GATE_MODELS) --clock clk --clock reg_clk $(SCAN_HOLD) \
	  --hold rst_n=1 --hold reg_rst_n=1 \
	  --simulator '$(SIM_GATE)' --out $(TOP)/scan_$(call GATE_RUN_NAME,$(TOP_GATE_NETLIST))

# ------------------------------------------------------------
# Control outputs after reset
# ------------------------------------------------------------

# Every output counts as control except the data buses, which are
# qualified by a valid or an acknowledge, and the scan outputs, which
# show a chain's last flop outside shift. The top's run names the
# functional test controls, since the streams' hold follows scan_en.
BAND_DATA_OUTPUTS = link_data cfg_rdata scan_out
TOP_DATA_OUTPUTS  = rec0_data rec1_data axi_rdata scan_out

xprop-band:
	python3 scripts/xprop_check.py --top smw_band --netlist $(BAND_GATE_NETLIST) $(GATE_MODELS) \
	  --clock clk:1.0 --reset rst_n --hold link_ready=1 --data '$(BAND_DATA_OUTPUTS)' \
	  --simulator '$(SIM_GATE)' --out $(BAND)/xprop_$(call GATE_RUN_NAME,$(BAND_GATE_NETLIST))

xprop-top:
	python3 scripts/xprop_check.py --top smw_top --netlist $(TOP_GATE_NETLIST) --netlist $(BAND_GATE_NETLIST) \
	  $(GATE_MODELS) --clock clk:1.0 --clock reg_clk:2.0 --reset rst_n --reset reg_rst_n \
	  --hold scan_en=0 --hold test_mode=0 --hold rec0_ready=1 --hold rec1_ready=1 --hold axi_bready=1 --hold axi_rready=1 \
	  --data '$(TOP_DATA_OUTPUTS)' \
	  --simulator '$(SIM_GATE)' --out $(TOP)/xprop_$(call GATE_RUN_NAME,$(TOP_GATE_NETLIST))

# ------------------------------------------------------------
# Any netlist
# ------------------------------------------------------------

# Used by the tests on small netlists: GATE_NETLIST, GATE_TOP,
# GATE_CHAINS, GATE_OUT, and GATE_ARGS for clocks, resets and holds.
scan-check:
	python3 scripts/scan_shift.py --top $(GATE_TOP) --netlist $(GATE_NETLIST) --chains $(GATE_CHAINS) \
	  $(GATE_ARGS) --simulator '$(SIM_GATE)' --out $(GATE_OUT)

xprop-check:
	python3 scripts/xprop_check.py --top $(GATE_TOP) --netlist $(GATE_NETLIST) \
	  $(GATE_ARGS) --simulator '$(SIM_GATE)' --out $(GATE_OUT)
