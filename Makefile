# ==============================================================================
# Makefile    build, test and sign-off of echo_slice
# ==============================================================================

.DEFAULT_GOAL := help

include flow/flow.mk
include flow/releases.mk
include tb/bench.mk
include flow/analysis.mk
include scripts/scripts.mk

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
# Complete sign-off
# ------------------------------------------------------------------------------
# make signoff builds and signs off every layout in this tree, one after the
# other: release 3.1's (LAYOUT=base) and the compact derivative of release 4.1
# (LAYOUT=compact). make signoff-compact signs off the compact layout alone,
# and make signoff-base release 3.1's alone; RECORD=1 and RELEASE=1 pass on.
#
# For each layout, make signoff-layout builds it (the layout of release 3.0 or
# 4.0 from its commit, with the RTL ECO of 3.1 on top), the 1.1 layout that its
# frozen check compares with, and signs it off at 941 ps and at 800 ps. It then
# runs the project's own scripts on the final layout: scan shift, four-state
# reset, targets at both periods, the spare cells and the ID version cells,
# the proof of the final netlist against the RTL (make equiv-final), and the
# layout's own release targets: for the base the recovery targets of
# release 3.0 (make recovery), for the compact derivative the targets of
# release 4.0 (make derivative). Every part runs, and any failure fails the
# target. Releases 2.0 to 4.0 are signed off from their own commits by make
# release-2.0 to make release-4.0.
LAYOUT_STEPS_base    := scan-shift reset-sim targets targets-1250 spares-check-final version-cells equiv-final recovery
LAYOUT_STEPS_compact := scan-shift reset-sim targets targets-1250 spares-check-final version-cells equiv-final derivative

.PHONY: signoff signoff-base signoff-compact signoff-layout
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-layout LAYOUT=base || status=1; \
	$(MAKE) --no-print-directory signoff-layout LAYOUT=compact || status=1; \
	exit $$status

signoff-base:
	$(MAKE) --no-print-directory signoff-layout LAYOUT=base

signoff-compact:
	$(MAKE) --no-print-directory signoff-layout LAYOUT=compact

signoff-layout:
	$(MAKE) --no-print-directory gds views picture-routed $(FROZEN_START) $(DESIGN_1250)
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory signoff-run-1250 || status=1; \
	for step in $(LAYOUT_STEPS_$(LAYOUT)); do \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The order puts the quick checks first. Every step runs, even after a failure,
# and the last line counts them.
CI_STEPS := check-sine model-test bench bench-1250 sim bench-random-start survivors-formal \
            liberty-budget liberty-budget-1250 liberty-budget-bad signoff-function place \
            spares-check spares-check-bad version-cells-placed version-cells-bad \
            floorplan-check floorplan-check-bad equiv early \
            bench-1250-cfg-9.2 cases-on-2.1 k2-rule-2.1-on-base gates-formal-bad gate-checks-bad \
            compact-place compact-floorplan-check compact-floorplan-check-cross compact-early \
            compact-liberty-budget compact-liberty-budget-1250

# The compact derivative's steps: its flow through placement from the same
# netlist, its floorplan check against its own settings and against the
# base's, the early sign-off of its placed layout, and the port budgets read
# from its committed views (handoff/4.1) at both periods.
.PHONY: compact-place compact-floorplan-check compact-floorplan-check-cross compact-early \
        compact-liberty-budget compact-liberty-budget-1250
compact-liberty-budget:
	$(MAKE) --no-print-directory LAYOUT=compact liberty-budget

compact-liberty-budget-1250:
	$(MAKE) --no-print-directory LAYOUT=compact liberty-budget-1250

compact-place:
	$(MAKE) --no-print-directory LAYOUT=compact place

compact-floorplan-check:
	$(MAKE) --no-print-directory LAYOUT=compact floorplan-check

compact-floorplan-check-cross:
	$(MAKE) --no-print-directory LAYOUT=compact floorplan-check-cross

compact-early:
	$(MAKE) --no-print-directory LAYOUT=compact early

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ------------------------------------------------------------------------------
# Help
# ------------------------------------------------------------------------------
.PHONY: help
help:
	@echo "make ci            what CI runs: function sign-off with mutants, chain bench,"
	@echo "                   flow through placement, floorplan check, equivalence, early sign-off"
	@echo "make bench         the testbench runs in Verilator (make sim: the same in the simulator)"
	@echo "make bench-1250    the same runs with clk at 800 ps and cfg_clk at 10 ns"
	@echo "make bench-random-start, sim-random-start   runs from random register starts"
	@echo "make survivors-formal   the proof behind the surviving control mutant"
	@echo "make liberty-budget     port budgets read from the committed timing views"
	@echo "make handoff       copies the built LEF and Liberty into handoff/"
	@echo "make place         synthesis and layout through detailed placement, spare cells included"
	@echo "make spares-check  the spare groups of the placed layout (spares-check-final: of the final one)"
	@echo "make spares-trial  a trial metal-only fix with six spare pins on the final layout"
	@echo "make cases-on-2.1  the base's K1 and K2 cases on the RTL of release 2.1, where they must fail"
	@echo "make signoff       this tree's layout to GDS and its complete sign-off at 941 and 800 ps"
	@echo "                   (RECORD=1: record the figures; RELEASE=1: the release bars)"
	@echo "make release-1.0, release-1.1   rebuild and sign off an earlier release from"
	@echo "                   its commit, in build/release-1.0 or build/release-1.1"
	@echo "make release-2.0 to release-4.0   the same for 2.0, 2.1, 3.0 and 4.0, then check"
	@echo "                   the lock for the clone and compare its GDS with the released one"
