# ==============================================================================
# analysis.mk    power, cells, gating and grid markers of a layout
# ==============================================================================
# Included after flow/flow.mk and tb/bench.mk, whose kit and folder variables
# it uses. Every table lands in build/analysis/NAME/, and each step fails on
# an input that is missing or does not add up.

ANALYSIS_DIR      := build/analysis
ANALYSIS_SCRIPTS  := scripts/analysis
ANALYSIS_LAYOUTS  ?= base 2.1
ANALYSIS_PERIODS  := 941 800

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------
# The base is this checkout's build, or another clone's (ANALYSIS_BASE_BUILD,
# with its sources in ANALYSIS_BASE_SRC). Release 2.1 is read from the build
# folder of a run of its make signoff (R21_BUILD), its final layout from the
# ECO stage and its stage databases from the 2.0 flow below it. make
# release-2.1 leaves one in its clone, and the flow is deterministic, so any
# such run gives the same layouts.
R21_BUILD           ?= $(call release_dir,2.1)/build
ANALYSIS_BASE_BUILD ?= build
ANALYSIS_BASE_SRC   ?= .

analysis_base_flow     = $(ANALYSIS_BASE_BUILD)/flow
analysis_base_final    = $(analysis_base_flow)/12_finish.odb
analysis_base_def      = $(analysis_base_flow)/$(DESIGN_TOP).final.def
analysis_base_941      = $(ANALYSIS_BASE_BUILD)/signoff/$(DESIGN_TOP)
analysis_base_800      = $(ANALYSIS_BASE_BUILD)/signoff/$(DESIGN_TOP)-1250
analysis_base_design   = $(ANALYSIS_BASE_SRC)/design.json
analysis_base_root     = $(ANALYSIS_BASE_SRC)

# Release 3.0 is this checkout's build, or another clone's (ANALYSIS_30_BUILD,
# with its sources in ANALYSIS_30_SRC), such as that of its clean run.
ANALYSIS_30_BUILD ?= build
ANALYSIS_30_SRC   ?= .

analysis_3.0_flow      = $(ANALYSIS_30_BUILD)/flow
analysis_3.0_final     = $(analysis_3.0_flow)/12_finish.odb
analysis_3.0_def       = $(analysis_3.0_flow)/$(DESIGN_TOP).final.def
analysis_3.0_941       = $(ANALYSIS_30_BUILD)/signoff/$(DESIGN_TOP)
analysis_3.0_800       = $(ANALYSIS_30_BUILD)/signoff/$(DESIGN_TOP)-1250
analysis_3.0_design    = $(ANALYSIS_30_SRC)/design.json
analysis_3.0_root      = $(ANALYSIS_30_SRC)

# Release 4.0, the compact derivative, is this checkout's build, or another
# clone's (ANALYSIS_40_BUILD, with its sources in ANALYSIS_40_SRC).
ANALYSIS_40_BUILD ?= build
ANALYSIS_40_SRC   ?= .

analysis_4.0_flow      = $(ANALYSIS_40_BUILD)/compact/flow
analysis_4.0_final     = $(analysis_4.0_flow)/12_finish.odb
analysis_4.0_def       = $(analysis_4.0_flow)/$(DESIGN_TOP).final.def
analysis_4.0_941       = $(ANALYSIS_40_BUILD)/signoff/$(DESIGN_TOP)-compact
analysis_4.0_800       = $(ANALYSIS_40_BUILD)/signoff/$(DESIGN_TOP)-compact-1250
analysis_4.0_design    = $(ANALYSIS_40_SRC)/design.json
analysis_4.0_root      = $(ANALYSIS_40_SRC)

analysis_2.1_flow      = $(R21_BUILD)/flow
analysis_2.1_final     = $(R21_BUILD)/eco2/flow/13_eco2.odb
analysis_2.1_def       = $(R21_BUILD)/eco2/flow/$(DESIGN_TOP).final.def
analysis_2.1_941       = $(R21_BUILD)/signoff/$(DESIGN_TOP)-eco2
analysis_2.1_800       = $(R21_BUILD)/signoff/$(DESIGN_TOP)-eco2-1250
analysis_2.1_design    = $(R21_BUILD)/eco2/src/design.root.json
analysis_2.1_root      = $(R21_BUILD)/..

# The stock DRC draw of release 1.1, from its clone (make release-1.1-layout,
# its own make gds, then signoff run signoff/echo_slice_eco1.toml --only drc
# --out build/signoff/drc11 in the clone).
ANALYSIS_11_SRC ?= build/release-1.1/src
ANALYSIS_11_DEF ?= $(ANALYSIS_11_SRC)/build/eco1/flow/$(DESIGN_TOP).final.def
ANALYSIS_11_DRC ?= $(ANALYSIS_11_SRC)/build/signoff/drc11/drc

# Typical libraries, for the leakage that each threshold would have.
ANALYSIS_TT_LIBS = $(filter-out $(MACRO_LIBS),$(LIB_FILES_TYPICAL))

analysis_run = $(PNR_RUN) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
.PHONY: analysis analysis-drc-1.1 analysis-summary analysis-bad
analysis_summary = python3 $(ANALYSIS_SCRIPTS)/summary.py \
                     $(foreach name,$(ANALYSIS_LAYOUTS),--layout $(name) $(ANALYSIS_DIR)/$(name)) \
                     --drc-11 $(ANALYSIS_DIR)/1.1 --out $(ANALYSIS_DIR)/summary.rst

analysis: $(foreach name,$(ANALYSIS_LAYOUTS),analysis-$(name)) analysis-drc-1.1
	$(analysis_summary)

analysis-summary:
	$(analysis_summary)

# ------------------------------------------------------------------------------
# One layout
# ------------------------------------------------------------------------------
# $(call analysis_layout,NAME)
define analysis_layout
.PHONY: analysis-$(1)
analysis-$(1): OUT = $(ANALYSIS_DIR)/$(1)
analysis-$(1):
	@for input in $(analysis_$(1)_final) $(analysis_$(1)_def) $(analysis_$(1)_941)/report.json \
	              $(analysis_$(1)_800)/report.json $(analysis_$(1)_design); do \
	  test -f $$$$input || { echo "analysis $(1): $$$$input is missing"; exit 1; }; \
	done
	@mkdir -p $$(OUT)/stages $$(OUT)/bench $$(addprefix $$(OUT)/,$(ANALYSIS_PERIODS))

# stage cells and connectivity
	@for odb in $$$$(ls $(analysis_$(1)_flow)/[0-9]*_*.odb | sort -V) $(analysis_$(1)_final); do \
	  STAGE_ODB=$$$$odb STAGE_CELLS=$$(OUT)/stages/$$$$(basename $$$$odb .odb).tsv \
	    $$(call analysis_run,$(ANALYSIS_SCRIPTS)/stage_cells.tcl,$$(OUT)/stages/$$$$(basename $$$$odb .odb).log); \
	done
	@CONNECT_LAYOUT=$(analysis_$(1)_final) CONNECT_TABLE=$$(OUT)/connectivity.tsv \
	  $$(call analysis_run,$(ANALYSIS_SCRIPTS)/connectivity.tcl,$$(OUT)/connectivity.log)
	python3 $(ANALYSIS_SCRIPTS)/layout_classes.py --connectivity $$(OUT)/connectivity.tsv \
	  --stages $$$$(ls $$(OUT)/stages/*.tsv | sort -V) --cells $$(OUT)/cells.tsv --clock-nets $$(OUT)/clock_nets.txt

# power at both periods
	@for period in $(ANALYSIS_PERIODS); do \
	  signoff=$$$$( [ $$$$period = 941 ] && echo $(analysis_$(1)_941) || echo $(analysis_$(1)_800) ); \
	  libs=$$$$(python3 $(ANALYSIS_SCRIPTS)/signoff_inputs.py $$$$signoff/power/power.tcl libs) && \
	  spef=$$$$(python3 $(ANALYSIS_SCRIPTS)/signoff_inputs.py $$$$signoff/power/power.tcl spef) && \
	  activity=$$$$(python3 $(ANALYSIS_SCRIPTS)/signoff_inputs.py $$$$signoff/power/power.tcl annotate) || exit 1; \
	  export POWER_LIBS="$$$$libs" POWER_SPEF=$$$$spef POWER_ACTIVITY=$$$$activity \
	    POWER_PORTS=$$$$signoff/power/ports.sdc POWER_DEF=$(analysis_$(1)_def); \
	  POWER_TABLE=$$(OUT)/$$$$period/power_full.tsv POWER_CLOCK_NETS= \
	    $$(call analysis_run,$(ANALYSIS_SCRIPTS)/power_run.tcl,$$(OUT)/$$$$period/power_full.log); \
	  POWER_TABLE=$$(OUT)/$$$$period/power_clock.tsv POWER_CLOCK_NETS=$$(OUT)/clock_nets.txt \
	    $$(call analysis_run,$(ANALYSIS_SCRIPTS)/power_run.tcl,$$(OUT)/$$$$period/power_clock.log); \
	  python3 $(ANALYSIS_SCRIPTS)/power_groups.py --cells $$(OUT)/cells.tsv --signoff $$$$signoff \
	    --rerun $$(OUT)/$$$$period/power_full.tsv --clock-run $$(OUT)/$$$$period/power_clock.tsv \
	    --limits signoff/$(DESIGN_TOP).limits.toml --out $$(OUT)/$$$$period || exit 1; \
	done

# held cycles on the workload
	python3 $(ANALYSIS_SCRIPTS)/hold_monitor.py monitor --cells $$(OUT)/cells.tsv --out $$(OUT)/bench/hold_monitor.sv
	python3 $(ANALYSIS_SCRIPTS)/bench_files.py $(analysis_$(1)_design) $(analysis_$(1)_root) > $$(OUT)/bench/files.f
	verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --output-split-cfuncs 1000 +define+DESIGN_PROBES --top-module echo_slice_tb -o bench \
	  --Mdir $$(OUT)/bench/obj -f $$(OUT)/bench/files.f $$(OUT)/bench/hold_monitor.sv > $$(OUT)/bench/build.log 2>&1 \
	  || { tail -20 $$(OUT)/bench/build.log; exit 1; }
	$$(VERILATE_MAKE) -C $$(OUT)/bench/obj -f Vecho_slice_tb.mk >> $$(OUT)/bench/build.log 2>&1 \
	  || { tail -20 $$(OUT)/bench/build.log; exit 1; }
	@for period in $(ANALYSIS_PERIODS); do \
	  signoff=$$$$( [ $$$$period = 941 ] && echo $(analysis_$(1)_941) || echo $(analysis_$(1)_800) ); \
	  plusargs=$$$$(tr ' ' '\n' < $$$$signoff/activity/run.log.cmd | grep -E '^\+(test|period_ns|cfg_period_ns)=' | tr '\n' ' '); \
	  echo "workload at $$$$period ps: $$$$plusargs"; \
	  $$(OUT)/bench/obj/bench $$$$plusargs > $$(OUT)/bench/workload_$$$$period.log 2>&1; \
	  python3 $(ANALYSIS_SCRIPTS)/hold_monitor.py table --cells $$(OUT)/cells.tsv \
	    --log $$(OUT)/bench/workload_$$$$period.log --out $$(OUT)/$$$$period/holds.tsv || exit 1; \
	  python3 $(ANALYSIS_SCRIPTS)/gating.py --cells $$(OUT)/cells.tsv \
	    --activity $$$$(python3 $(ANALYSIS_SCRIPTS)/signoff_inputs.py $$$$signoff/power/power.tcl annotate) \
	    --clock-run $$(OUT)/$$$$period/power_clock.tsv --holds $$(OUT)/$$$$period/holds.tsv --out $$(OUT)/$$$$period || exit 1; \
	done

# slack at 800 ps
	@SLACK_LIBS="$$$$(python3 $(ANALYSIS_SCRIPTS)/signoff_inputs.py $(analysis_$(1)_800)/timing/func/SS/sta.tcl libs)" \
	  SLACK_SPEF=$$$$(python3 $(ANALYSIS_SCRIPTS)/signoff_inputs.py $(analysis_$(1)_800)/timing/func/SS/sta.tcl spef) \
	  SLACK_DEF=$(analysis_$(1)_def) CLK_PERIOD_PS=800 SLACK_TABLE=$$(OUT)/800/slack.tsv \
	  $$(call analysis_run,$(ANALYSIS_SCRIPTS)/slack.tcl,$$(OUT)/800/slack.log)
	python3 $(ANALYSIS_SCRIPTS)/cell_area.py --cells $$(OUT)/cells.tsv --power $(analysis_$(1)_941)/power/instances.tsv \
	  --connectivity $$(OUT)/connectivity.tsv \
	  --slack $$(OUT)/800/slack.tsv --slack-log $$(OUT)/800/slack.log --signoff-report $(analysis_$(1)_800)/report.json \
	  --libs $$(ANALYSIS_TT_LIBS) --core-area $$$$(python3 -c "import json; print(json.load(open('$(analysis_$(1)_941)/report.json'))['figures']['core_area_um2'])") \
	  --out $$(OUT)

# stock via markers
	@mkdir -p $$(OUT)/drc
	python3 $(ANALYSIS_SCRIPTS)/drc_markers.py --tech-lef $$(TECH_LEF) --def $(analysis_$(1)_def) \
	  --drc $(analysis_$(1)_941)/drc --out $$(OUT)/drc

# savings
	@for period in $(ANALYSIS_PERIODS); do \
	  signoff=$$$$( [ $$$$period = 941 ] && echo $(analysis_$(1)_941) || echo $(analysis_$(1)_800) ); \
	  python3 $(ANALYSIS_SCRIPTS)/opportunities.py --layout $$(OUT) --period $$$$period --signoff $$$$signoff \
	    --activity $$$$(python3 $(ANALYSIS_SCRIPTS)/signoff_inputs.py $$$$signoff/power/power.tcl annotate) || exit 1; \
	done
	@echo "analysis $(1): tables in $$(OUT)"
endef

$(foreach name,base 2.1 3.0 4.0,$(eval $(call analysis_layout,$(name))))

# make analysis-4.0-compare: release 3.0 against release 4.0, both from this
# checkout's build (or ANALYSIS_30_BUILD and ANALYSIS_40_BUILD), in
# build/analysis/compare.rst.
.PHONY: analysis-4.0-compare
analysis-4.0-compare: analysis-3.0 analysis-4.0
	python3 $(ANALYSIS_SCRIPTS)/summary.py --layout 3.0 $(ANALYSIS_DIR)/3.0 --layout 4.0 $(ANALYSIS_DIR)/4.0 \
	  --out $(ANALYSIS_DIR)/compare.rst

# ------------------------------------------------------------------------------
# Release 1.1 markers
# ------------------------------------------------------------------------------
analysis-drc-1.1:
	@test -f $(ANALYSIS_11_DRC)/violations.txt || { echo "no DRC draw of release 1.1 in $(ANALYSIS_11_DRC)"; exit 1; }
	@mkdir -p $(ANALYSIS_DIR)/1.1/drc
	python3 $(ANALYSIS_SCRIPTS)/drc_markers.py --tech-lef $(TECH_LEF) --def $(ANALYSIS_11_DEF) \
	  --drc $(ANALYSIS_11_DRC) --out $(ANALYSIS_DIR)/1.1/drc

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# Each check is run once on an input spoilt on purpose, from the tables of one
# layout (ANALYSIS_BAD_FROM), and must fail with its own message: one
# SRAM's internal power doubled, a stated SRAM figure changed, one clock net left
# out of the clock run, a bench log without its verdict, and a marker line
# that is not a rule and a box.
ANALYSIS_BAD_FROM ?= 2.1
ANALYSIS_BAD      := $(ANALYSIS_DIR)/bad

# $(call analysis_expect_fail,LOG,TEXT) passes only on a failure that names TEXT
analysis_expect_fail = status=$$?; grep -h '^FAIL' $(1); \
  if [ $$status -eq 0 ]; then echo "passed a bad input: $(1)"; exit 1; fi; \
  grep -q '$(2)' $(1) || { echo "failed without naming '$(2)': $(1)"; exit 1; }

analysis-bad: FROM = $(ANALYSIS_DIR)/$(ANALYSIS_BAD_FROM)
analysis-bad: SIGNOFF_941 = $(analysis_$(ANALYSIS_BAD_FROM)_941)
analysis-bad:
	@test -f $(FROM)/941/power_clock.tsv || { echo "run make analysis-$(ANALYSIS_BAD_FROM) first"; exit 1; }
	@rm -rf $(ANALYSIS_BAD) && mkdir -p $(ANALYSIS_BAD)/signoff/power $(ANALYSIS_BAD)/limits $(ANALYSIS_BAD)/941
	@cp $(SIGNOFF_941)/report.json $(ANALYSIS_BAD)/signoff/
	@awk -F'\t' 'BEGIN { OFS = FS } $$2 ~ /^fakeram/ && !done { $$3 = 2 * $$3; done = 1 } { print }' $(SIGNOFF_941)/power/instances.tsv \
	  > $(ANALYSIS_BAD)/signoff/power/instances.tsv
	@python3 $(ANALYSIS_SCRIPTS)/power_groups.py --cells $(FROM)/cells.tsv --signoff $(ANALYSIS_BAD)/signoff \
	  --rerun $(FROM)/941/power_full.tsv --clock-run $(FROM)/941/power_clock.tsv \
	  --limits signoff/$(DESIGN_TOP).limits.toml --out $(ANALYSIS_BAD)/941 > $(ANALYSIS_BAD)/doubled.log 2>&1; \
	  $(call analysis_expect_fail,$(ANALYSIS_BAD)/doubled.log,instances add up to)
	@sed 's/fakeram_256x64 = [0-9.]*/fakeram_256x64 = 2.5/' signoff/$(DESIGN_TOP).limits.toml \
	  > $(ANALYSIS_BAD)/limits/limits.toml
	@python3 $(ANALYSIS_SCRIPTS)/power_groups.py --cells $(FROM)/cells.tsv --signoff $(SIGNOFF_941) \
	  --rerun $(FROM)/941/power_full.tsv --clock-run $(FROM)/941/power_clock.tsv \
	  --limits $(ANALYSIS_BAD)/limits/limits.toml --out $(ANALYSIS_BAD)/941 > $(ANALYSIS_BAD)/stated.log 2>&1; \
	  $(call analysis_expect_fail,$(ANALYSIS_BAD)/stated.log,do not make the total)
	@grep -v '^clknet_leaf_0_clk$$' $(FROM)/clock_nets.txt > $(ANALYSIS_BAD)/clock_nets.txt
	@libs=$$(python3 $(ANALYSIS_SCRIPTS)/signoff_inputs.py $(SIGNOFF_941)/power/power.tcl libs) && \
	  spef=$$(python3 $(ANALYSIS_SCRIPTS)/signoff_inputs.py $(SIGNOFF_941)/power/power.tcl spef) && \
	  activity=$$(python3 $(ANALYSIS_SCRIPTS)/signoff_inputs.py $(SIGNOFF_941)/power/power.tcl annotate) || exit 1; \
	  POWER_LIBS="$$libs" POWER_SPEF=$$spef POWER_ACTIVITY=$$activity POWER_PORTS=$(SIGNOFF_941)/power/ports.sdc \
	  POWER_DEF=$(analysis_$(ANALYSIS_BAD_FROM)_def) POWER_TABLE=$(ANALYSIS_BAD)/941/power_clock.tsv \
	  POWER_CLOCK_NETS=$(ANALYSIS_BAD)/clock_nets.txt \
	  $(call analysis_run,$(ANALYSIS_SCRIPTS)/power_run.tcl,$(ANALYSIS_BAD)/941/power_clock.log)
	@python3 $(ANALYSIS_SCRIPTS)/power_groups.py --cells $(FROM)/cells.tsv --signoff $(SIGNOFF_941) \
	  --rerun $(FROM)/941/power_full.tsv --clock-run $(ANALYSIS_BAD)/941/power_clock.tsv \
	  --limits signoff/$(DESIGN_TOP).limits.toml --out $(ANALYSIS_BAD)/941 > $(ANALYSIS_BAD)/clock.log 2>&1; \
	  $(call analysis_expect_fail,$(ANALYSIS_BAD)/clock.log,misses part of the tree)
	@grep -v '^BENCH PASS' $(FROM)/bench/workload_941.log > $(ANALYSIS_BAD)/workload.log
	@python3 $(ANALYSIS_SCRIPTS)/hold_monitor.py table --cells $(FROM)/cells.tsv --log $(ANALYSIS_BAD)/workload.log \
	  --out $(ANALYSIS_BAD)/holds.tsv > $(ANALYSIS_BAD)/bench.log 2>&1; \
	  $(call analysis_expect_fail,$(ANALYSIS_BAD)/bench.log,has no BENCH PASS)
	@mkdir -p $(ANALYSIS_BAD)/drc/in $(ANALYSIS_BAD)/drc/out
	@{ head -3 $(SIGNOFF_941)/drc/violations.txt; echo 'V5.M6.AUX.2 124.828 38.553'; } > $(ANALYSIS_BAD)/drc/in/violations.txt
	@python3 $(ANALYSIS_SCRIPTS)/drc_markers.py --tech-lef $(TECH_LEF) --def $(analysis_$(ANALYSIS_BAD_FROM)_def) \
	  --drc $(ANALYSIS_BAD)/drc/in --out $(ANALYSIS_BAD)/drc/out > $(ANALYSIS_BAD)/drc.log 2>&1; \
	  $(call analysis_expect_fail,$(ANALYSIS_BAD)/drc.log,is not a rule and a box)
	@echo "analysis-bad: every spoilt input failed its check"

# ==============================================================================
# Release 3.0 targets
# ==============================================================================
# make recovery judges the final layout of a build and its two sign-offs
# against the targets of release 3.0. RECOVERY_BUILD names another build
# (the layout in flow/, the sign-offs in signoff/), and RECOVERY_OUT another
# folder for the tables when that build is not to be written.
RECOVERY_BUILD   ?= build
RECOVERY_OUT     ?= $(RECOVERY_BUILD)/analysis/recovery
RECOVERY_FLOW    ?= $(RECOVERY_BUILD)/flow
RECOVERY_FINAL   ?= 12_finish
RECOVERY_DEF     ?= $(RECOVERY_FLOW)/$(DESIGN_TOP).final.def
RECOVERY_941     ?= $(RECOVERY_BUILD)/signoff/$(DESIGN_TOP)
RECOVERY_800     ?= $(RECOVERY_BUILD)/signoff/$(DESIGN_TOP)-1250
RECOVERY_MARKERS ?= $(RECOVERY_941)/drc/violations.txt
RECOVERY_STAGES  := 8_cts 9_global_route 10_detail_route 11_eco 12_finish
RECOVERY_CORNERS := SS FF

# $(call recovery_hold,STAGE,LOG) counts the hold buffers of one stage database
recovery_hold = FLOW_DIR=$(RECOVERY_FLOW) REPORT_STAGE=$(1) $(call analysis_run,scripts/hold_buffers.tcl,$(2))

recovery_check = python3 $(ANALYSIS_SCRIPTS)/recovery.py check \
                   --signoff 941 $(RECOVERY_941) --signoff 800 $(RECOVERY_800) \
                   $(foreach period,$(ANALYSIS_PERIODS),$(foreach corner,$(RECOVERY_CORNERS),\
                     --lead $(period) $(corner) $(RECOVERY_OUT)/lead_$(period)_$(corner).tsv)) \
                   --hold $(RECOVERY_OUT)/hold_$(RECOVERY_FINAL).log --facts $(RECOVERY_OUT)/final.json \
                   --final-def $(RECOVERY_DEF) --markers $(RECOVERY_MARKERS)

.PHONY: recovery recovery-tables hold-stages recovery-bad
recovery hold-stages recovery-bad recovery-tables: THREADS = 4

recovery: recovery-tables
	@$(recovery_check) > $(RECOVERY_OUT)/recovery.txt 2>&1; status=$$?; cat $(RECOVERY_OUT)/recovery.txt; exit $$status

# ------------------------------------------------------------------------------
# Tables of the final layout
# ------------------------------------------------------------------------------
recovery-tables:
	@for input in $(RECOVERY_FLOW)/$(RECOVERY_FINAL).odb $(RECOVERY_DEF) $(RECOVERY_941)/report.json \
	              $(RECOVERY_800)/report.json $(RECOVERY_MARKERS); do \
	  test -f $$input || { echo "recovery: $$input is missing"; exit 1; }; \
	done
	@mkdir -p $(RECOVERY_OUT)
	@$(call recovery_hold,$(RECOVERY_FINAL),$(RECOVERY_OUT)/hold_$(RECOVERY_FINAL).log)
	@FACTS_LAYOUT=$(RECOVERY_FLOW)/$(RECOVERY_FINAL).odb FACTS_JSON=$(RECOVERY_OUT)/final.json \
	  $(call analysis_run,scripts/layout_facts.tcl,$(RECOVERY_OUT)/final.log)
	@for period in $(ANALYSIS_PERIODS); do \
	  for corner in $(RECOVERY_CORNERS); do \
	    signoff=$$( [ $$period = 941 ] && echo $(RECOVERY_941) || echo $(RECOVERY_800) ); \
	    script=$$signoff/timing/func/$$corner/sta.tcl; \
	    libs=$$(python3 $(ANALYSIS_SCRIPTS)/signoff_inputs.py $$script libs) && \
	    spef=$$(python3 $(ANALYSIS_SCRIPTS)/signoff_inputs.py $$script spef) || exit 1; \
	    LEAD_LIBS="$$libs" LEAD_SPEF=$$spef LEAD_DEF=$(RECOVERY_DEF) CLK_PERIOD_PS=$$period \
	      LEAD_TABLE=$(RECOVERY_OUT)/lead_$${period}_$$corner.tsv LEAD_HOLD_TABLE=$(RECOVERY_OUT)/sram_hold_$${period}_$$corner.tsv \
	      $(call analysis_run,$(ANALYSIS_SCRIPTS)/sram_lead.tcl,$(RECOVERY_OUT)/lead_$${period}_$$corner.log); \
	  done; \
	done

# ------------------------------------------------------------------------------
# Hold buffers by class and stage
# ------------------------------------------------------------------------------
hold-stages:
	@mkdir -p $(RECOVERY_OUT)/stages
	@for stage in $(RECOVERY_STAGES); do \
	  test -f $(RECOVERY_FLOW)/$$stage.odb || { echo "hold-stages: $(RECOVERY_FLOW)/$$stage.odb is missing"; exit 1; }; \
	  $(call recovery_hold,$$stage,$(RECOVERY_OUT)/stages/hold_$$stage.log); \
	done
	@python3 $(ANALYSIS_SCRIPTS)/recovery.py stages --out $(RECOVERY_OUT)/hold_stages.tsv \
	  $(foreach stage,$(RECOVERY_STAGES),$(RECOVERY_OUT)/stages/hold_$(stage).log)

# ------------------------------------------------------------------------------
# Spoilt inputs
# ------------------------------------------------------------------------------
# Each target is run once on a copy of one input that misses it by the least
# step (power, slack or skew by 0.01, one cell, buffer or marker over, one
# SRAM clock 0.01 ps late, a drop of 1.01%) and must fail, and once on a copy
# that sits at or just inside its bound and must pass. Inputs that cannot be
# read (a figure left out, a report of another layout, a garbled line, a
# missing file) must fail too. The tables of make recovery are the source.
recovery-bad:
	@test -f $(RECOVERY_OUT)/lead_800_FF.tsv || { echo "run make recovery first"; exit 1; }
	@python3 $(ANALYSIS_SCRIPTS)/recovery_bad.py --tables $(RECOVERY_OUT) --final $(RECOVERY_FINAL) \
	  --signoff-941 $(RECOVERY_941) --signoff-800 $(RECOVERY_800) --final-def $(RECOVERY_DEF) \
	  --markers $(RECOVERY_MARKERS) --out $(RECOVERY_OUT)/bad

# ==============================================================================
# Release 4.0 targets
# ==============================================================================
# make LAYOUT=compact derivative judges the compact layout and its two
# sign-offs against the targets of release 4.0 that the sign-off command does
# not measure (scripts/analysis/derivative.py). The tables are those of make
# recovery, made for the compact layout: hold buffers by class, layout facts,
# and the SRAM clock lead and the hold into the SRAM inputs in sessions of
# sign-off's own libraries and parasitics, one a period and corner.
DERIVATIVE_OUT     ?= $(LAYOUT_BUILD)/analysis/derivative
DERIVATIVE_941     ?= build/signoff/$(LAYOUT_NAME)
DERIVATIVE_800     ?= build/signoff/$(LAYOUT_NAME)-1250
DERIVATIVE_MARKERS ?= $(DERIVATIVE_941)/drc/violations.txt
derivative_check    = python3 $(ANALYSIS_SCRIPTS)/derivative.py \
                        --signoff 941 $(1)/941 --signoff 800 $(1)/800 \
                        $(foreach period,$(ANALYSIS_PERIODS),$(foreach corner,$(RECOVERY_CORNERS),\
                          --lead $(period) $(corner) $(2)/lead_$(period)_$(corner).tsv \
                          --sram-hold $(period) $(corner) $(2)/sram_hold_$(period)_$(corner).tsv)) \
                        --hold $(2)/hold_$(RECOVERY_FINAL).log --facts $(2)/final.json \
                        --final-def $(FINAL_DEF) --markers $(3)

.PHONY: derivative derivative-tables derivative-bad
derivative: derivative-tables
	@rm -rf $(DERIVATIVE_OUT)/signoff && mkdir -p $(DERIVATIVE_OUT)/signoff
	@ln -s $(abspath $(DERIVATIVE_941)) $(DERIVATIVE_OUT)/signoff/941
	@ln -s $(abspath $(DERIVATIVE_800)) $(DERIVATIVE_OUT)/signoff/800
	@$(call derivative_check,$(DERIVATIVE_OUT)/signoff,$(DERIVATIVE_OUT),$(DERIVATIVE_MARKERS)) \
	  > $(DERIVATIVE_OUT)/derivative.txt 2>&1; status=$$?; cat $(DERIVATIVE_OUT)/derivative.txt; exit $$status

derivative-tables:
	@$(MAKE) --no-print-directory recovery-tables RECOVERY_FLOW=$(FLOW_DIR) RECOVERY_OUT=$(DERIVATIVE_OUT) \
	  RECOVERY_941=$(DERIVATIVE_941) RECOVERY_800=$(DERIVATIVE_800) RECOVERY_DEF=$(FINAL_DEF) \
	  RECOVERY_MARKERS=$(DERIVATIVE_MARKERS)

# The bad inputs: a copy of the 800 ps report with the VDD drop at 1.01%, an
# SRAM hold table at FF with one SRAM at +5.99 ps, and a marker file with one
# AUX.2 marker more than the bound. The check must fail on each of the three.
DERIVATIVE_BAD := $(DERIVATIVE_OUT)/bad
derivative-bad:
	@test -f $(DERIVATIVE_OUT)/sram_hold_800_FF.tsv || { echo "run make derivative first"; exit 1; }
	@rm -rf $(DERIVATIVE_BAD) && mkdir -p $(DERIVATIVE_BAD)/signoff/941 $(DERIVATIVE_BAD)/signoff/800 $(DERIVATIVE_BAD)/tables
	@cp $(DERIVATIVE_OUT)/*.tsv $(DERIVATIVE_OUT)/hold_$(RECOVERY_FINAL).log $(DERIVATIVE_OUT)/final.json $(DERIVATIVE_BAD)/tables/
	@cp $(DERIVATIVE_941)/report.json $(DERIVATIVE_BAD)/signoff/941/
	@python3 -c 'import json, re, sys; r = json.load(open(sys.argv[1])); \
	  items = r["checks"]["ir"]["items"]; \
	  [item.update(text=re.sub(r"^[0-9.eE+-]+ %", "1.01 %", item["text"])) for item in items if item["name"] == "drop/VDD"]; \
	  json.dump(r, open(sys.argv[2], "w"))' $(DERIVATIVE_800)/report.json $(DERIVATIVE_BAD)/signoff/800/report.json
	@awk -F'\t' 'BEGIN { OFS = "\t" } NR == 2 { $$3 = "0.005990" } { print }' $(DERIVATIVE_OUT)/sram_hold_800_FF.tsv \
	  > $(DERIVATIVE_BAD)/tables/sram_hold_800_FF.tsv
	@{ n=$$(grep -c '\.AUX\.2 ' $(DERIVATIVE_MARKERS)); \
	   cat $(DERIVATIVE_MARKERS); \
	   i=$$n; while [ $$i -le 60000 ]; do echo 'V5.M6.AUX.2 1.000 1.000 1.100 1.100'; i=$$((i + 1)); done; \
	 } > $(DERIVATIVE_BAD)/violations.txt
	@$(call derivative_check,$(DERIVATIVE_BAD)/signoff,$(DERIVATIVE_BAD)/tables,$(DERIVATIVE_BAD)/violations.txt) \
	  > $(DERIVATIVE_BAD)/derivative.txt 2>&1; status=$$?; grep -E 'FAIL' $(DERIVATIVE_BAD)/derivative.txt; \
	  if [ $$status -eq 0 ]; then echo "the release 4.0 check passed bad inputs"; exit 1; fi; \
	  for target in 'drop_VDD +800' 'sram_hold_ff +800' 'aux2_markers +941'; do \
	    grep -qE "^$$target .*FAIL$$" $(DERIVATIVE_BAD)/derivative.txt || { echo "not caught: $$target"; exit 1; }; \
	  done; \
	  echo "drop of 1.01%, SRAM hold of +5.99 ps and 60,001 markers caught (exit $$status)"
