# ==============================================================================
# eco.mk    ECO 1 on the released layout
# ==============================================================================
# Included after flow/flow.mk, whose kit, folder and hash variables it uses.
# The released RTL and scripts stay as they are, so that make still rebuilds
# the 1.0 database. The fixes of ECO 1 and their tests are patches, applied to
# a copy of the checkout's tracked files. The copy's design.json names its
# files from the copy, and design.root.json from the project root.

ECO_DIR          := build/eco1
ECO_SRC          := $(ECO_DIR)/src
ECO_TESTS_PATCH  := eco/eco1_tests.patch
ECO_RTL_PATCH    := eco/eco1_rtl.patch
ECO_DESIGN       := $(ECO_SRC)/design.root.json
ECO_CONFIG       := signoff/echo_slice_eco1.toml
ECO_SYNTH_DIR    := $(ECO_DIR)/synth
ECO_NETLIST      := $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
ECO_FLOW_DIR     := $(ECO_DIR)/flow
ECO_BASE_ODB     := build/flow/12_finish.odb
ECO_CHANGES      := $(ECO_DIR)/changed.txt
ECO_EDITS        := $(ECO_DIR)/edits.tcl
ECO_FINAL_ODB    := $(ECO_FLOW_DIR)/14_eco1_finish.odb
ECO_FINAL_DEF    := $(ECO_FLOW_DIR)/$(DESIGN_TOP).final.def

design_files = $$(python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
# $(call patched_copy,FOLDER,PATCHES)
define patched_copy
	@git rev-parse --is-inside-work-tree > /dev/null || { echo "the copy needs a git checkout"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)
	git ls-files -z | tar -c --null -T - -f - | tar -x -C $(1) -f -
	@for patch in $(2); do \
	  patch -d $(1) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	  echo "applied $$patch"; \
	done
	python3 scripts/eco_design.py $(1) $(1)/design.root.json
endef

# The copy is remade when the content of a tracked file or a patch changes.
$(ECO_DIR)/src.sha: $(ECO_TESTS_PATCH) $(ECO_RTL_PATCH) FORCE
	@mkdir -p $(@D)
	@git ls-files -z | xargs -0 sha256sum > $@.new
	@sha256sum $(ECO_TESTS_PATCH) $(ECO_RTL_PATCH) >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO_DESIGN): $(ECO_DIR)/src.sha
	$(call patched_copy,$(ECO_SRC),$(ECO_TESTS_PATCH) $(ECO_RTL_PATCH))

.PHONY: eco-source eco-bench eco-sim eco-tests-on-1.0
eco-source: $(ECO_DESIGN)

# The bench of the copy, in both simulators.
eco-bench: $(ECO_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO_SRC) bench

eco-sim: $(ECO_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO_SRC) sim

# The new cases on the released RTL, before any fix. The target lists every
# run's verdict and the first errors of each, and fails unless each run that
# holds a new case fails.
ECO_TESTS_ON_1_0 := $(ECO_DIR)/tests_on_1_0
ECO_NEW_CASES    := test=workload test=tables test=cfg_reset
eco-tests-on-1.0: $(ECO_TESTS_PATCH)
	$(call patched_copy,$(ECO_TESTS_ON_1_0),$(ECO_TESTS_PATCH))
	@$(MAKE) --no-print-directory -C $(ECO_TESTS_ON_1_0) bench > $(ECO_TESTS_ON_1_0)/bench.log 2>&1; \
	  grep -E '^(test=|chain )' $(ECO_TESTS_ON_1_0)/bench.log; \
	  for log in $(ECO_TESTS_ON_1_0)/build/bench/*/*.log; do \
	    grep -H -m 3 -E '^ERROR|^MODEL ERROR|^FIGURE sort_cycles' $$log; done | sed 's|^$(ECO_TESTS_ON_1_0)/build/bench/||'; \
	  status=0; \
	  for run in $(ECO_NEW_CASES); do \
	    grep -q "^$$run: BENCH FAIL" $(ECO_TESTS_ON_1_0)/bench.log || { echo "$$run passes on 1.0"; status=1; }; \
	  done; \
	  grep -q '^chain seed=1: BENCH FAIL' $(ECO_TESTS_ON_1_0)/bench.log || { echo "chain seed=1 passes on 1.0"; status=1; }; \
	  exit $$status

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------
$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_DESIGN) $(SDC_FILES) $(SYNTH_SCRIPT) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(call design_files,$(ECO_DESIGN)); \
	   printf '%s\n' '$(SYNTH) $(DESIGN_TOP) $(LIB_FILES) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	SYNTH_DIR=$(ECO_SYNTH_DIR) DESIGN_FILES="$(call design_files,$(ECO_DESIGN))" \
	  $(SYNTH_RUN) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@tail -5 $(ECO_SYNTH_DIR)/synth.log

# ------------------------------------------------------------------------------
# Changed cones
# ------------------------------------------------------------------------------
# The changed end points come from the two RTL versions, each elaborated to
# single-bit gates with the same front end, and the cones from the synthesized
# netlist of the patched RTL.
$(ECO_DIR)/changes.sha: design.json $(ECO_DESIGN) scripts/eco_changes.py FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(call design_files,design.json) $(call design_files,$(ECO_DESIGN)); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO_CHANGES): $(ECO_DIR)/changes.sha
	python3 scripts/eco_changes.py --old design.json --new $(ECO_DESIGN) --work $(ECO_DIR)/changes --out $@

$(ECO_EDITS): $(NETLIST) $(ECO_NETLIST) $(ECO_CHANGES) scripts/eco_cones.py
	python3 scripts/eco_cones.py --old $(NETLIST) --new $(ECO_NETLIST) --changed $(ECO_CHANGES) \
	  --lef $(SC_LEFS) $(MACRO_LEFS) --tcl $@ --report $(ECO_DIR)/edits.json

.PHONY: eco-changes eco-edits
eco-changes: $(ECO_CHANGES)
eco-edits:   $(ECO_EDITS)

# ------------------------------------------------------------------------------
# ECO stage and finish
# ------------------------------------------------------------------------------
$(ECO_FLOW_DIR)/13_eco1.sha: $(ECO_BASE_ODB) $(ECO_EDITS) flow/13_eco1.tcl $(LATE_COMMON) FORCE
	$(call input_hashes,$(PNR) $(DESIGN_TOP) $(LIB_FILES) $(LIB_FILES_FAST) $(DONT_USE_CELLS))

$(ECO_FLOW_DIR)/13_eco1.odb: $(ECO_FLOW_DIR)/13_eco1.sha
	@mkdir -p $(ECO_FLOW_DIR)
	FLOW_DIR=$(ECO_FLOW_DIR) ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_EDITS=$(ECO_EDITS) \
	  $(PNR_RUN) -log $(ECO_FLOW_DIR)/13_eco1.log flow/13_eco1.tcl > /dev/null 2>&1 || { tail -40 $(ECO_FLOW_DIR)/13_eco1.log; exit 1; }
	@grep -h '^\[stage\]' $(ECO_FLOW_DIR)/13_eco1.log || true

$(ECO_FLOW_DIR)/14_eco1_finish.sha: $(ECO_FLOW_DIR)/13_eco1.odb flow/14_eco1_finish.tcl $(LATE_COMMON) FORCE
	$(call input_hashes,$(PNR) $(DESIGN_TOP) $(LIB_FILES) $(LIB_FILES_FAST) $(DONT_USE_CELLS))

$(ECO_FINAL_ODB): $(ECO_FLOW_DIR)/14_eco1_finish.sha
	FLOW_DIR=$(ECO_FLOW_DIR) \
	  $(PNR_RUN) -log $(ECO_FLOW_DIR)/14_eco1_finish.log flow/14_eco1_finish.tcl > /dev/null 2>&1 || { tail -40 $(ECO_FLOW_DIR)/14_eco1_finish.log; exit 1; }
	@grep -h '^\[stage\]' $(ECO_FLOW_DIR)/14_eco1_finish.log || true

.PHONY: eco eco-finish eco-frozen
eco:        $(ECO_FLOW_DIR)/13_eco1.odb
eco-finish: $(ECO_FINAL_ODB)

# The frozen table of the sign-off configuration lists every cell that the
# ECO removed and every register it added. It is committed, so make eco-frozen
# rewrites it after a change of the ECO, and eco-frozen-check compares.
ECO_FROZEN := signoff/echo_slice_eco1.frozen.toml
eco-frozen: $(ECO_FLOW_DIR)/13_eco1.odb
	python3 scripts/eco_frozen.py $(ECO_FLOW_DIR)/reports/13_eco1_changes.txt --start build/flow/echo_slice.final.def --out $(ECO_FROZEN)

# The start-cell check of the ECO stage, on a bad edit that moves a cell of
# the released layout after legalization: the stage must fail and name it.
ECO_BAD_EDIT := tests/cases/eco_moves_start_cell.tcl
eco-check-bad: $(ECO_BASE_ODB) $(ECO_EDITS)
	@mkdir -p $(ECO_DIR)/bad
	@FLOW_DIR=$(ECO_DIR)/bad ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_EDITS=$(ECO_EDITS) ECO_CHECK_EDIT=$(ECO_BAD_EDIT) \
	  $(PNR_RUN) -log $(ECO_DIR)/bad/13_eco1.log flow/13_eco1.tcl > /dev/null 2>&1; status=$$?; \
	  grep -E 'FLW-013' $(ECO_DIR)/bad/13_eco1.log | head -3; \
	  if [ $$status -eq 0 ]; then echo "the ECO stage passed a moved start cell"; exit 1; fi; \
	  grep -q 'FLW-0131.*u_range_sort.read_valid' $(ECO_DIR)/bad/13_eco1.log || { echo "the moved cell is not named"; exit 1; }; \
	  echo "moved start cell caught (exit $$status)"

# ------------------------------------------------------------------------------
# GDS, views and picture of the ECO layout
# ------------------------------------------------------------------------------
# The base flow's rules, run in a make of their own on the ECO's folder.
ECO_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) FINAL_ODB=$(ECO_FINAL_ODB) \
             ROUTED_PNG=doc/layout_eco1.png SIGNOFF_CONFIG=$(ECO_CONFIG)

.PHONY: eco-gds eco-views eco-picture eco-handoff
eco-gds: $(ECO_FINAL_ODB)
	$(ECO_MAKE) gds

eco-views: $(ECO_FINAL_ODB)
	$(ECO_MAKE) views

eco-picture: $(ECO_FINAL_ODB)
	$(ECO_MAKE) picture-routed

eco-handoff: $(ECO_FINAL_ODB)
	$(ECO_MAKE) handoff HANDOFF_DIR=handoff/1.1

# ------------------------------------------------------------------------------
# Own scripts on the ECO layout
# ------------------------------------------------------------------------------
ECO_SCRIPTS = $(MAKE) --no-print-directory SIGNOFF_CONFIG=$(ECO_CONFIG) SCRIPTS_DIR=$(ECO_DIR)/scripts \
                SIGNOFF_REPORT=build/signoff/echo_slice-eco1/report.json

.PHONY: eco-scan-shift eco-reset-sim eco-targets
eco-scan-shift: $(ECO_FINAL_ODB)
	$(ECO_SCRIPTS) scan-shift

eco-reset-sim: $(ECO_FINAL_ODB)
	$(ECO_SCRIPTS) reset-sim

eco-targets: $(ECO_FINAL_ODB)
	$(ECO_SCRIPTS) targets
