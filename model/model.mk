# ------------------------------------------------------------------------
# model.mk : Murphi model checks of the ring protocol
# ------------------------------------------------------------------------
#
# Included from the top Makefile, or run alone with
#   make -f model/model.mk model
# Needs the rumur package.  Not part of CI.

MODEL_SOURCE   ?= model
MODEL_BUILD    ?= build/model
MODEL_THREADS  ?= 4
MODEL_TIMEOUT  ?= 300
MODEL_CFLAGS   ?= -O2 -mcx16

MODELS := ring_messages scheduler_pipeline

# Each rule variant must still produce its counterexample, so that a model
# which has stopped reaching the case is noticed.
#   model : constant : message expected with the constant at 0
MODEL_VARIANTS := \
  ring_messages:OCCUPANCY_RULE:pending_entries_within_occupancy \
  ring_messages:READY_RULE:port_buffer_has_no_place_for_the_word \
  ring_messages:LAPPED_RULE:deadlock \
  ring_messages:DRAIN_RULE:deadlock \
  scheduler_pipeline:SLOT_RULE:sequential_read_runs_at_one_word_per_cycle \
  scheduler_pipeline:FLIGHT_RULE:SRAM_word_arrives_at_a_full_prefetch_buffer

.PHONY: model model-variants

model: $(MODELS:%=$(MODEL_BUILD)/%.result) model-variants
	@cat $(MODELS:%=$(MODEL_BUILD)/%.result)

$(MODEL_BUILD)/%.result: $(MODEL_SOURCE)/%.m
	@command -v rumur >/dev/null || { echo "rumur is not installed (apt package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log | tail -1); \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, time-out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "$*: FAIL, see $(MODEL_BUILD)/$*.log"; grep -A2 'error trace for' $(MODEL_BUILD)/$*.log; exit 1; fi; \
	echo "$*: PASS, $$states, $$seconds s" > $@

model-variants:
	@mkdir -p $(MODEL_BUILD)/variants
	@for variant in $(MODEL_VARIANTS); do \
	  name=$${variant%%:*}; rest=$${variant#*:}; constant=$${rest%%:*}; message=$$(echo $${rest#*:} | tr _ ' '); \
	  base=$(MODEL_BUILD)/variants/$$name-$$constant; \
	  sed -E "s/^( *$$constant *): *1;/\1: 0;/" $(MODEL_SOURCE)/$$name.m > $$base.m; \
	  grep -Eq "^ *$$constant *: *0;" $$base.m || { echo "$$name $$constant: FAIL, constant not found"; exit 1; }; \
	  rumur --threads $(MODEL_THREADS) --output $$base.c $$base.m >/dev/null || exit 1; \
	  cc $(MODEL_CFLAGS) -o $$base $$base.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; \
	  if grep -A2 'error trace for' $$base.log | grep -q "$$message"; then \
	    echo "$$name with $$constant 0: counterexample found as expected ($$message)"; \
	  else \
	    echo "$$name with $$constant 0: FAIL, expected counterexample '$$message' not found"; exit 1; \
	  fi; \
	done
