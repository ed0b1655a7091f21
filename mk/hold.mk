# ============================================================
# hold.mk : stream hold bench and its fault runs
# ============================================================

HOLD        := $(BUILD)/hold
HOLD_TESTS   = $(shell python3 -c 'import json, sys, tomllib; \
  runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
  runs += [a for bench in tomllib.load(open(sys.argv[2], "rb")).get("extra_bench", []) for a in bench["plusargs"]]; \
  print(" ".join(a.split("=", 1)[1] for a in runs))' $(TOP_DESIGN) signoff/smw_top.common.toml)
HOLD_SOURCES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN)) \
  sim/fakeram7_64x256.sv sim/ICGx1_ASAP7_75t_R.sv tb/smw_tb.sv tests/smw_hold_tb.sv

# Faults that the bench must catch, each a change of the stream_open
# assignments in a copy of the root gates: a hold that never closes,
# and one that opens a cycle after acq_write.
HOLD_FAULT_never = s/stream_open\[\(2\*c+\?1\?\)\]\( *\)<= (state_next.*;/stream_open[\1]\2<= 1'b1;/
HOLD_FAULT_late  = s/stream_open\[\(2\*c+\?1\?\)\]\( *\)<= (state_next.*;/stream_open[\1]\2<= acq_write[\1];/

.PHONY: hold-bench hold-faults

# Every test of the testbench, those that sign-off runs as a further
# bench included, with the wrapper's checks
hold-bench:
	mkdir -p $(HOLD)/good
	printf '%s\n' $(HOLD_SOURCES) > $(HOLD)/good/files.f
	status=0; \
	for test in $(HOLD_TESTS); do \
	  if $(call SIM_BENCH,smw_hold_tb,$(HOLD)/good/files.f,+test=$$test) > $(HOLD)/good/$$test.log 2>&1 \
	    && tail -n 1 $(HOLD)/good/$$test.log | grep -qx 'HOLD PASS' && grep -qx 'BENCH PASS' $(HOLD)/good/$$test.log; then \
	    echo "hold $$test: pass"; \
	  else \
	    echo "hold $$test: FAIL, see $(HOLD)/good/$$test.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# Each fault must fail the restart test, or the checks are blind.
hold-faults:
	status=0; \
	for fault in never late; do \
	  mkdir -p $(HOLD)/$$fault; \
	  if [ "$$fault" = never ]; then rule="$(HOLD_FAULT_never)"; else rule="$(HOLD_FAULT_late)"; fi; \
	  sed "$$rule" rtl/smw_root_gates.sv > $(HOLD)/$$fault/smw_root_gates.sv; \
	  if cmp -s rtl/smw_root_gates.sv $(HOLD)/$$fault/smw_root_gates.sv; then \
	    echo "hold fault $$fault: no line changed"; status=1; continue; \
	  fi; \
	  printf '%s\n' $(HOLD_SOURCES) | sed "s|^rtl/smw_root_gates.sv$$|$(HOLD)/$$fault/smw_root_gates.sv|" > $(HOLD)/$$fault/files.f; \
	  $(call SIM_BENCH,smw_hold_tb,$(HOLD)/$$fault/files.f,+test=restart) > $(HOLD)/$$fault/restart.log 2>&1; \
	  if grep -q '^HOLD FAIL' $(HOLD)/$$fault/restart.log; then \
	    echo "hold fault $$fault: caught"; \
	  else \
	    echo "hold fault $$fault: NOT caught, see $(HOLD)/$$fault/restart.log"; status=1; \
	  fi; \
	done; \
	exit $$status
