# ============================================================
# ci.mk : checks run on every landing
# ============================================================

SIGNOFF_FLAGS ?=
CI_STEPS       = ci-bench ci-hold ci-place ci-equiv ci-early-band ci-early-top ci-floorplan ci-scan ci-tests

# Every step runs even when an earlier one fails, so that one run
# shows all faults. A step whose inputs failed is not run, and
# the whole target fails.
.PHONY: ci $(CI_STEPS)
ci:
	$(MAKE) --keep-going $(CI_STEPS)

# ------------------------------------------------------------
# Sign-off configuration, RTL and testbench
# ------------------------------------------------------------

ci-bench:
	signoff run $(SIGNOFF_FLAGS) signoff/smw_band.toml --only lock,design,bench,coverage,mutants
	signoff run $(SIGNOFF_FLAGS) signoff/smw_top.toml --only lock,design,bench,coverage,mutants

# The stream hold's checks around every testbench run, and the faults
# that they must catch
ci-hold:
	$(MAKE) hold-bench hold-faults

# ------------------------------------------------------------
# Partition through global placement
# ------------------------------------------------------------

ci-place:
	$(MAKE) place-band

ci-equiv: ci-place
	$(MAKE) equiv-band

# ------------------------------------------------------------
# Constraints before routing
# ------------------------------------------------------------

ci-early-band: ci-place
	signoff run $(SIGNOFF_FLAGS) signoff/smw_band.toml --early build/smw_band/placed.def

# The top is synthesized on views of the placed partition, so that its
# early checks need no routed partition, in a folder of its own.
CI_TOP          := $(BUILD)/smw_top_early
CI_BAND_VIEWS   := $(BUILD)/smw_band/views_placed

ci-early-top: ci-place
	$(MAKE) views-band-placed
	$(MAKE) synth-top TOP=$(CI_TOP) PARTITION_VIEWS=$(CI_BAND_VIEWS)
	signoff run $(SIGNOFF_FLAGS) signoff/smw_top.toml -D partition_views=$(CI_BAND_VIEWS) --early $(CI_TOP)/synth.v

# ------------------------------------------------------------
# Floorplan, scan and the project's own tests
# ------------------------------------------------------------

ci-floorplan: ci-place
	python3 scripts/check_floorplan.py smw_band build/smw_band/placed.def \
	  --settings flow/smw_band/settings.tcl --settings build/smw_band/floorplan_numbers.tcl

ci-scan: ci-place
	$(MAKE) scan-band xprop-band

ci-tests:
	python3 -m pytest -q tests
