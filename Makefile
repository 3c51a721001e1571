# ==============================================================================
# Makefile    build, test and sign-off of echo_slice
# ==============================================================================

.DEFAULT_GOAL := help

include flow/flow.mk
include tb/bench.mk
-include scripts/scripts.mk

SIGNOFF_JOBS ?= 4

# ------------------------------------------------------------------------------
# Sign-off command
# ------------------------------------------------------------------------------
# The function checks need only the sources. CI runs them with coverage and
# the mutants, on every landing.
.PHONY: signoff-function signoff-lock
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/function

signoff-lock:
	signoff lock

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The order puts the quick checks first. Every step must pass.
.PHONY: ci
ci:
	$(MAKE) check-sine
	$(MAKE) model-test
	$(MAKE) signoff-function
	$(MAKE) chain
	$(MAKE) place
	$(MAKE) floorplan-check
	$(MAKE) floorplan-check-bad
	$(MAKE) equiv
	$(MAKE) early
	@echo "ci: every step passed"

# ------------------------------------------------------------------------------
# Help
# ------------------------------------------------------------------------------
.PHONY: help
help:
	@echo "make ci            what CI runs: function sign-off with mutants, chain bench,"
	@echo "                   flow through placement, floorplan check, equivalence, early sign-off"
	@echo "make bench         the testbench runs in the simulator"
	@echo "make place         synthesis and layout through detailed placement"
	@echo "make signoff       the whole flow to GDS and the complete sign-off"
