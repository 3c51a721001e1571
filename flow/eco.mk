# ==============================================================================
# eco.mk    ECO 2 (release 2.1) on the 2.0 layout
# ==============================================================================
# Included after flow/flow.mk, whose kit, folder and hash variables it uses.
# The 2.0 RTL, testbench, model and scripts stay as they are, so that make
# still rebuilds the 2.0 database. The fixes and their tests are patches,
# applied to a copy of the checkout's tracked files. The copy's design.json
# names its files from the copy, and design.root.json from the project root.

ECO_DIR          := build/eco2
ECO_SRC          := $(ECO_DIR)/src
ECO_RTL_PATCH    := eco/eco2_rtl.patch
ECO_TESTS_PATCH  := eco/eco2_tests.patch
ECO_DESIGN       := $(ECO_SRC)/design.root.json
ECO_CONFIG       := signoff/echo_slice_eco2.toml
ECO_CONFIG_1250  := signoff/echo_slice_eco2_1250.toml
ECO_DESIGN_1250  := build/design/echo_slice_eco2_1250.json
ECO_SYNTH_DIR    := $(ECO_DIR)/synth
ECO_NETLIST      := $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
ECO_FLOW_DIR     := $(ECO_DIR)/flow
ECO_BASE_ODB     := build/flow/12_finish.odb
ECO_BASE_DEF     := build/flow/$(DESIGN_TOP).final.def
ECO_CHANGES      := $(ECO_DIR)/changed.txt
ECO_FINAL_ODB    := $(ECO_FLOW_DIR)/13_eco2.odb
ECO_FINAL_DEF    := $(ECO_FLOW_DIR)/$(DESIGN_TOP).final.def
ECO_FINAL_GDS    := $(ECO_FLOW_DIR)/$(DESIGN_TOP).gds
ECO_PNG          := doc/layout_eco2.png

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

# The copy is made again when the content of a tracked file or a patch changes.
$(ECO_DIR)/src.sha: $(ECO_TESTS_PATCH) $(ECO_RTL_PATCH) FORCE
	@mkdir -p $(@D)
	@git ls-files -z | xargs -0 sha256sum > $@.new
	@sha256sum $(ECO_TESTS_PATCH) $(ECO_RTL_PATCH) >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO_DESIGN): $(ECO_DIR)/src.sha
	$(call patched_copy,$(ECO_SRC),$(ECO_RTL_PATCH) $(ECO_TESTS_PATCH))

# The sign-off of 2.1 at 800 ps runs the bench and the power workload with
# cfg_clk at the chip's 10 ns.
$(ECO_DESIGN_1250): $(ECO_DESIGN) scripts/design_grade.py
	@mkdir -p $(@D)
	python3 scripts/design_grade.py $(ECO_DESIGN) $@ --period-ns 0.8 --run-cfg-period-ns 10

.PHONY: eco-source eco-bench eco-bench-1250 eco-bench-1250-cfg-9.2 eco-sim eco-model-test eco-tests-on-2.0
eco-source: $(ECO_DESIGN)

# The bench of the copy, in Verilator and in the simulator.
eco-bench eco-bench-1250 eco-bench-1250-cfg-9.2 eco-sim eco-model-test: eco-%: $(ECO_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO_SRC) $*

# The new cases on the 2.0 RTL, before any fix. The target lists every run's
# verdict and fails unless each run that holds a new case fails.
ECO_TESTS_ON_2_0 := $(ECO_DIR)/tests_on_2_0
ECO_NEW_CASES    := test=reset_mid_table
ECO_NEW_CHAIN    := test=head_reset
eco-tests-on-2.0: $(ECO_TESTS_PATCH)
	$(call patched_copy,$(ECO_TESTS_ON_2_0),$(ECO_TESTS_PATCH))
	@$(MAKE) --no-print-directory -C $(ECO_TESTS_ON_2_0) bench > $(ECO_TESTS_ON_2_0)/bench.log 2>&1; \
	  grep -E '^(test=|chain )' $(ECO_TESTS_ON_2_0)/bench.log; \
	  status=0; \
	  for run in $(ECO_NEW_CASES); do \
	    grep -q "^$$run: BENCH FAIL" $(ECO_TESTS_ON_2_0)/bench.log || { echo "$$run passes on 2.0"; status=1; }; \
	  done; \
	  for run in $(ECO_NEW_CHAIN); do \
	    grep -q "^chain $$run: BENCH FAIL" $(ECO_TESTS_ON_2_0)/bench.log || { echo "chain $$run passes on 2.0"; status=1; }; \
	  done; \
	  exit $$status

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------
# Its netlist is the one that the equivalence check of 2.1 compares with.
$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_DESIGN) $(SDC_FILES) $(SYNTH_SCRIPT) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(call design_files,$(ECO_DESIGN)); \
	   printf '%s\n' '$(SYNTH) $(SYNTH_EFFORT) $(CLK_PERIOD_PS) $(DESIGN_TOP) $(LIB_FILES) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	SYNTH_DIR=$(ECO_SYNTH_DIR) DESIGN_FILES="$(call design_files,$(ECO_DESIGN))" \
	  $(SYNTH_RUN) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@tail -5 $(ECO_SYNTH_DIR)/synth.log

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# ------------------------------------------------------------------------------
# Changed end points
# ------------------------------------------------------------------------------
# The two RTL versions, each elaborated to single-bit gates with the same
# front end, are compared cone by cone. The ECO stage must rewire exactly the
# registers listed here.
$(ECO_DIR)/changes.sha: design.json $(ECO_DESIGN) scripts/eco_changes.py FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(call design_files,design.json) $(call design_files,$(ECO_DESIGN)); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO_CHANGES): $(ECO_DIR)/changes.sha
	python3 scripts/eco_changes.py --old design.json --new $(ECO_DESIGN) --work $(ECO_DIR)/changes --out $@

.PHONY: eco-changes
eco-changes: $(ECO_CHANGES)

# ------------------------------------------------------------------------------
# ECO stage
# ------------------------------------------------------------------------------
# Spare cells of the final 2.0 layout take the new logic, and only the changed
# nets are routed again. No cell is added, removed, resized or moved.
$(ECO_FLOW_DIR)/13_eco2.sha: $(ECO_BASE_ODB) $(ECO_CHANGES) flow/13_eco2.tcl $(LATE_COMMON) FORCE
	$(call input_hashes,$(PNR) $(CLK_PERIOD_PS) $(DESIGN_TOP) $(LIB_FILES) $(LIB_FILES_FAST) $(DONT_USE_CELLS))

$(ECO_FINAL_ODB): $(ECO_FLOW_DIR)/13_eco2.sha
	@mkdir -p $(ECO_FLOW_DIR)
	FLOW_DIR=$(ECO_FLOW_DIR) ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_CHANGES=$(ECO_CHANGES) \
	  $(PNR_RUN) -log $(ECO_FLOW_DIR)/13_eco2.log flow/13_eco2.tcl > /dev/null 2>&1 || { tail -40 $(ECO_FLOW_DIR)/13_eco2.log; exit 1; }
	@grep -h '^\[stage\]\|^\[eco\]' $(ECO_FLOW_DIR)/13_eco2.log || true

.PHONY: eco
eco: $(ECO_FINAL_ODB)

# The figures of the change, from the DEF before and after it.
ECO_FIGURES := $(ECO_FLOW_DIR)/reports/eco_figures.txt
$(ECO_FIGURES): $(ECO_FINAL_ODB) $(ECO_BASE_DEF) scripts/eco_figures.py
	python3 scripts/eco_figures.py --before $(ECO_BASE_DEF) --after $(ECO_FINAL_DEF) \
	  --changes $(ECO_FLOW_DIR)/reports/13_eco2_spares.txt --out $@

.PHONY: eco-figures eco-slack
eco-figures: $(ECO_FIGURES)
	@cat $(ECO_FIGURES)

# The sign-off slack of the changed registers at both periods, read from the
# last sign-off run of each configuration.
eco-slack: $(ECO_CHANGES)
	@python3 scripts/eco_slack.py build/signoff/echo_slice-eco2 build/signoff/echo_slice-eco2-1250 \
	  --changes $(ECO_CHANGES)

# ------------------------------------------------------------------------------
# GDS, views and picture of the ECO layout
# ------------------------------------------------------------------------------
# The base flow's rules, run in a make of their own on the ECO's folder.
ECO_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) FINAL_ODB=$(ECO_FINAL_ODB) \
             SIGNOFF_CONFIG=$(ECO_CONFIG)

.PHONY: eco-gds eco-views eco-picture eco-handoff
eco-gds: $(ECO_FINAL_ODB)
	$(ECO_MAKE) gds

eco-views: $(ECO_FINAL_ODB)
	$(ECO_MAKE) views

# The picture of the ECO layout has the spares that the fix used and the nets
# it changed laid over it, from a second picture that shows only those and a
# third that shows neither cells nor wires.
ECO_MARKS := $(ECO_FLOW_DIR)/reports/13_eco2_marks.txt
$(ECO_PNG): $(ECO_FINAL_DEF) flow/picture.tcl scripts/png_palette.py
	@mkdir -p $(@D)
	PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_PNG=$(ECO_FLOW_DIR)/layout.png \
	  $(VIEWER_RUN) flow/picture.tcl > $(ECO_FLOW_DIR)/picture.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/picture.log; exit 1; }
	PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_PNG=$(ECO_FLOW_DIR)/layout_marks.png \
	  PICTURE_ONLY="$$(sed -n 1p $(ECO_MARKS))" PICTURE_NETS="$$(sed -n 2p $(ECO_MARKS))" \
	  $(VIEWER_RUN) flow/picture.tcl > $(ECO_FLOW_DIR)/picture_marks.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/picture_marks.log; exit 1; }
	PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_PNG=$(ECO_FLOW_DIR)/layout_blank.png PICTURE_ONLY=none PICTURE_NETS=none \
	  $(VIEWER_RUN) flow/picture.tcl > $(ECO_FLOW_DIR)/picture_blank.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/picture_blank.log; exit 1; }
	python3 scripts/png_palette.py $(ECO_FLOW_DIR)/layout.png $@ $(ECO_FLOW_DIR)/layout_marks.png $(ECO_FLOW_DIR)/layout_blank.png

eco-picture: $(ECO_PNG)

eco-handoff: $(ECO_FINAL_ODB)
	$(ECO_MAKE) handoff HANDOFF_DIR=handoff/2.1

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------
# The eight faults of 2.0 are planted in the copy, so their patches are
# rewritten to its paths. The two of ECO 2 are written for the copy.
ECO_FAULTS := $(patsubst tests/faults/%,$(ECO_DIR)/faults/%,$(wildcard tests/faults/*.patch))

$(ECO_DIR)/faults/%.patch: tests/faults/%.patch
	@mkdir -p $(@D)
	sed -E 's#^(---|\+\+\+) ([ab])/#\1 \2/$(ECO_SRC)/#' $< > $@

.PHONY: eco-faults
eco-faults: $(ECO_FAULTS)

# ------------------------------------------------------------------------------
# Sign-off of 2.1
# ------------------------------------------------------------------------------
# The function checks need only the patched sources. CI runs them on every
# landing, with the port budgets of the committed 2.1 views.
.PHONY: eco-signoff-function eco-liberty-budget eco-liberty-budget-1250
eco-signoff-function: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/eco2_function

eco-liberty-budget eco-liberty-budget-1250: eco-%:
	$(MAKE) --no-print-directory $* LIBERTY_DIR=handoff/2.1 SIGNOFF_CONFIG=$(ECO_CONFIG)

.PHONY: eco-signoff-run eco-signoff-run-1250
eco-signoff-run: $(ECO_NETLIST) $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_FAULTS)
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

eco-signoff-run-1250: $(ECO_NETLIST) $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_DESIGN_1250)
	signoff run $(ECO_CONFIG_1250) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# In the make of the ECO's folder, the base flow's rules make these.
ifneq ($(FLOW_DIR),$(ECO_FLOW_DIR))
$(ECO_FINAL_DEF): $(ECO_FINAL_ODB)
	@test -f $@ || { echo "$@ is missing"; exit 1; }

$(ECO_FINAL_GDS): $(ECO_FINAL_ODB)
	$(ECO_MAKE) gds
endif

# ------------------------------------------------------------------------------
# Own scripts on the ECO layout
# ------------------------------------------------------------------------------
# The targets' global route items read the route of the 2.0 layout, which the
# ECO stage only adds to: its incremental route must end with no violation.
ECO_SCRIPTS = $(MAKE) --no-print-directory SIGNOFF_CONFIG=$(ECO_CONFIG) SCRIPTS_DIR=$(ECO_DIR)/scripts \
                SIGNOFF_REPORT=build/signoff/echo_slice-eco2/report.json

.PHONY: eco-scan-shift eco-reset-sim eco-reset-sim-bad eco-targets eco-targets-1250 eco-spares-check
eco-scan-shift: $(ECO_FINAL_DEF)
	$(ECO_SCRIPTS) scan-shift

# The four-state reset also checks that the power-up, with both resets low
# together, clears the two registers whose reset ECO 2 changed.
ECO_RESET_ZERO := u_csr_port.ctrl_head u_scatter_ingest.draining
eco-reset-sim: $(ECO_FINAL_DEF)
	$(ECO_SCRIPTS) reset-sim RESET_ZERO="$(ECO_RESET_ZERO)"

# The bad netlist has the configuration side's reset state cut from both
# fixes (the inputs of their NAND gates tied to 1), so the power-up leaves
# both registers unknown. Each must be caught.
ECO_SPARES_TABLE := $(ECO_FLOW_DIR)/reports/13_eco2_spares.txt
eco-reset-sim-bad: $(ECO_FINAL_DEF)
	$(ECO_SCRIPTS) $(ECO_DIR)/scripts/layout.v $(ECO_DIR)/scripts/cells.sv
	@python3 scripts/plant_fault.py tie-inputs $(ECO_DIR)/scripts/layout.v $(ECO_DIR)/scripts/reset_sim_bad.v \
	  --pins $$(awk '$$5 == "reset_n" { print $$1 "/B" }' $(ECO_SPARES_TABLE))
	@$(ECO_SCRIPTS) reset-sim RESET_ZERO="$(ECO_RESET_ZERO)" GATE_NETLIST=$(ECO_DIR)/scripts/reset_sim_bad.v \
	  SCRIPTS_DIR=$(ECO_DIR)/scripts_bad > $(ECO_DIR)/reset_sim_bad.log 2>&1; status=$$?; \
	  grep -E '^FAIL|RESET SIM' $(ECO_DIR)/reset_sim_bad.log; \
	  if [ $$status -eq 0 ]; then echo "the reset simulation passed a bad netlist"; exit 1; fi; \
	  for name in $(ECO_RESET_ZERO); do \
	    grep -q "^FAIL zero $$name " $(ECO_DIR)/reset_sim_bad.log || { echo "$$name not caught"; exit 1; }; \
	  done; \
	  echo "power-up without the configuration reset state caught (exit $$status)"

eco-targets: $(ECO_FINAL_DEF)
	$(ECO_SCRIPTS) targets

eco-targets-1250: $(ECO_FINAL_DEF)
	$(ECO_SCRIPTS) targets-1250 SIGNOFF_REPORT_1250=build/signoff/echo_slice-eco2-1250/report.json

# The spare check of the ECO layout names the spares that the fix used and
# finds every other one as it was placed.
eco-spares-check: $(ECO_FINAL_DEF) spares-check
	$(MAKE) --no-print-directory FINAL_DEF=$(ECO_FINAL_DEF) FINAL_ODB=$(ECO_FINAL_ODB) \
	  SPARES_USED=$(ECO_FLOW_DIR)/reports/13_eco2_spares.txt spares-check-final
