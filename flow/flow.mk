# ==============================================================================
# flow.mk    synthesis and layout through detailed placement
# ==============================================================================
# Every stage keeps a file of the hashes of its inputs beside its result. That
# file is rewritten only when a hash changes, so a stage is redone when the
# content of its inputs changes, not their dates.

include tools/tools.mk

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
THREADS         ?= 8
DESIGN_TOP      ?= echo_slice
DESIGN_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DESIGN_INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
SDC_FUNC        ?= constraints/echo_slice.func.sdc
SDC_SHIFT       ?= constraints/echo_slice.shift.sdc
SDC_FILES       := $(SDC_FUNC) $(SDC_SHIFT) constraints/echo_slice.common.sdc

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR         := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS         := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS      := $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                   $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                   $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# Slow corner, LVT first, then SLVT, then the macros.
vt_libs          = $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
MACRO_LIBS      := $(LIB_DIR)/fakeram_256x128.lib \
                   $(LIB_DIR)/fakeram_256x64.lib \
                   $(LIB_DIR)/fakeram7_256x32.lib
LIB_FILES       := $(call vt_libs,LVT,SS) $(call vt_libs,SLVT,SS) $(MACRO_LIBS)

# Small cells crowd the pins, flops without a scan twin or with an
# asynchronous control cannot be swapped, and latches are not wanted.
DONT_USE_CELLS  := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICGx*DC*
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Folders
# ------------------------------------------------------------------------------
SYNTH_DIR       := build/synth
FLOW_DIR        := build/flow
NETLIST         := $(SYNTH_DIR)/$(DESIGN_TOP).v

export DESIGN_TOP DESIGN_FILES DESIGN_INCLUDES SDC_FUNC SDC_SHIFT THREADS
export PLATFORM_DIR TECH_LEF SC_LEFS MACRO_LEFS LIB_FILES
export DONT_USE_CELLS CLOCK_GATE_CELL SYNTH_DIR FLOW_DIR NETLIST

# ------------------------------------------------------------------------------
# Content hashes
# ------------------------------------------------------------------------------
# $(call input_hashes,TEXT) writes the hashes of the rule's prerequisites and
# TEXT (the settings that the stage reads from make) into the target.
define input_hashes
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
.PHONY: synth
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha: $(DESIGN_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) FORCE
	$(call input_hashes,$(SYNTH) $(DESIGN_TOP) $(DESIGN_INCLUDES) $(LIB_FILES) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@tail -5 $(SYNTH_DIR)/synth.log

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# Each stage reads the database of the one before and writes its own.
LAYOUT_COMMON := flow/settings.tcl flow/common.tcl $(SDC_FILES)

define layout_stage
$(FLOW_DIR)/$(1).sha: $(2) flow/$(1).tcl $(LAYOUT_COMMON) FORCE
	$$(call input_hashes,$(PNR) $(DESIGN_TOP) $(LIB_FILES) $(DONT_USE_CELLS))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sha
	@mkdir -p $(FLOW_DIR)
	$$(PNR_RUN) -log $(FLOW_DIR)/$(1).log flow/$(1).tcl > /dev/null 2>&1 || { tail -40 $(FLOW_DIR)/$(1).log; exit 1; }
	@grep -h '^\[stage\]' $(FLOW_DIR)/$(1).log || true
endef

$(eval $(call layout_stage,1_floorplan,$(NETLIST)))
$(eval $(call layout_stage,2_taps,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_pdn,$(FLOW_DIR)/2_taps.odb))
$(eval $(call layout_stage,4_scan_swap,$(FLOW_DIR)/3_pdn.odb))
$(eval $(call layout_stage,5_global_place,$(FLOW_DIR)/4_scan_swap.odb))
$(eval $(call layout_stage,6_scan_stitch,$(FLOW_DIR)/5_global_place.odb))
$(eval $(call layout_stage,7_detail_place,$(FLOW_DIR)/6_scan_stitch.odb))

.PHONY: floorplan taps pdn scan_swap global_place scan_stitch place
floorplan:    $(FLOW_DIR)/1_floorplan.odb
taps:         $(FLOW_DIR)/2_taps.odb
pdn:          $(FLOW_DIR)/3_pdn.odb
scan_swap:    $(FLOW_DIR)/4_scan_swap.odb
global_place: $(FLOW_DIR)/5_global_place.odb
scan_stitch:  $(FLOW_DIR)/6_scan_stitch.odb
place:        $(FLOW_DIR)/7_detail_place.odb

# ------------------------------------------------------------------------------
# Scratch sessions
# ------------------------------------------------------------------------------
# make run-script SCRIPT=file.tcl runs a script of one's own with the flow's
# variables, for a look at a stage.
.PHONY: run-script
run-script:
	$(PNR_RUN) $(SCRIPT)

# ------------------------------------------------------------------------------
# Placed views
# ------------------------------------------------------------------------------
PLACED_DEF   := $(FLOW_DIR)/$(DESIGN_TOP).placed.def
PLACED_PNG   := doc/layout_placed.png

$(PLACED_DEF): $(FLOW_DIR)/7_detail_place.odb
	@test -f $@ || { echo "$@ is missing"; exit 1; }

# A small picture for the documents. The picture tool reads the DEF, since it
# cannot read the router's database, and its RGBA image is rewritten with a
# palette to stay small.
$(PLACED_PNG): $(PLACED_DEF) flow/picture.tcl scripts/png_palette.py
	@mkdir -p $(@D)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(FLOW_DIR)/layout_placed.png \
	  $(VIEWER_RUN) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }
	python3 scripts/png_palette.py $(FLOW_DIR)/layout_placed.png $@

.PHONY: picture
picture: $(PLACED_PNG)

# ------------------------------------------------------------------------------
# Floorplan and scan check
# ------------------------------------------------------------------------------
.PHONY: floorplan-check floorplan-check-bad
floorplan-check: $(PLACED_DEF)
	@CHECK_DEF=$(PLACED_DEF) $(PNR_RUN) scripts/check_floorplan.tcl > $(FLOW_DIR)/floorplan_check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|FLOORPLAN|Error)' $(FLOW_DIR)/floorplan_check.log; exit $$status

# The bad case has replica 0 turned to R0 on the wrong edge and the sample
# pins on the north edge: the check must fail, and name both.
floorplan-check-bad:
	@mkdir -p $(FLOW_DIR)
	@CHECK_DEF=tests/cases/floorplan_bad.def $(PNR_RUN) scripts/check_floorplan.tcl \
	  > $(FLOW_DIR)/floorplan_check_bad.log 2>&1; status=$$?; \
	  grep -E '^FAIL' $(FLOW_DIR)/floorplan_check_bad.log | head -20; \
	  if [ $$status -eq 0 ]; then echo "the check passed a bad floorplan"; exit 1; fi; \
	  grep -q '^FAIL replica0 orientation R0' $(FLOW_DIR)/floorplan_check_bad.log || { echo "replica 0 orientation not caught"; exit 1; }; \
	  grep -q '^FAIL rx_\*, casc_in_\* on the left edge' $(FLOW_DIR)/floorplan_check_bad.log || { echo "sample pins not caught"; exit 1; }; \
	  echo "bad floorplan caught (exit $$status)"

# ------------------------------------------------------------------------------
# Early sign-off and equivalence
# ------------------------------------------------------------------------------
SIGNOFF_CONFIG ?= signoff/$(DESIGN_TOP).toml
PLACED_NETLIST := $(FLOW_DIR)/$(DESIGN_TOP).placed.v

.PHONY: early equiv
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

$(PLACED_NETLIST): $(FLOW_DIR)/7_detail_place.odb
	@test -f $@ || { echo "$@ is missing"; exit 1; }

equiv: $(PLACED_NETLIST) $(NETLIST)
	$(EQUIV_RUN) $(PLACED_NETLIST) $(FLOW_DIR)/equiv
