# ==============================================================================
# flow.mk    synthesis, layout, views and sign-off of echo_slice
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

# The layout is built at the 1.25 GHz grade. The constraints read the period of
# clk from CLK_PERIOD_PS, and sign-off times the same layout at 941 ps too.
CLK_PERIOD_PS   ?= 800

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

# The fast and typical corners, for repair after the tree and for the views.
LIB_FILES_FAST    := $(call vt_libs,LVT,FF) $(call vt_libs,SLVT,FF) $(MACRO_LIBS)
LIB_FILES_TYPICAL := $(call vt_libs,LVT,TT) $(call vt_libs,SLVT,TT) $(MACRO_LIBS)

# Small cells crowd the pins, flops without a scan twin or with an
# asynchronous control cannot be swapped, and latches are not wanted.
DONT_USE_CELLS  := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICGx*DC*
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Folders
# ------------------------------------------------------------------------------
SYNTH_DIR       := build/synth
NETLIST         := $(SYNTH_DIR)/$(DESIGN_TOP).v

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------
# LAYOUT=base (the default) builds release 3.1's layout in build/flow.
# LAYOUT=compact builds the compact derivative, release 4.1, from the same
# netlist in build/compact/flow: the same scripts, with the settings of
# flow/settings_compact.tcl on top of the base's, its own outline, sign-off
# configurations, hand-off folder and pictures.
LAYOUT ?= base
ifeq ($(LAYOUT),compact)
LAYOUT_BUILD        := build/compact
LAYOUT_SETTINGS     := flow/settings_compact.tcl
LAYOUT_OUTLINE      := signoff/outline_compact.txt
LAYOUT_NAME         := $(DESIGN_TOP)-compact
LAYOUT_CONFIG       := signoff/$(DESIGN_TOP)_compact.toml
LAYOUT_CONFIG_1250  := signoff/$(DESIGN_TOP)_compact_1250.toml
LAYOUT_HANDOFF      := handoff/4.1
LAYOUT_PICTURE      := doc/layout_compact
LAYOUT_FEED_FILE    := signoff/$(DESIGN_TOP)_compact.feed.toml
LAYOUT_TITLE        := the compact derivative (release 4.1)
START_UTILIZATION   := 58
else ifeq ($(LAYOUT),base)
LAYOUT_BUILD        := build
LAYOUT_SETTINGS     :=
LAYOUT_OUTLINE      := signoff/outline.txt
LAYOUT_NAME         := $(DESIGN_TOP)
LAYOUT_CONFIG       := signoff/$(DESIGN_TOP).toml
LAYOUT_CONFIG_1250  := signoff/$(DESIGN_TOP)_1250.toml
LAYOUT_HANDOFF      := handoff/3.1
LAYOUT_PICTURE      := doc/layout
LAYOUT_FEED_FILE    := signoff/$(DESIGN_TOP).feed.toml
LAYOUT_TITLE        := release 3.1
START_UTILIZATION   := 48
else
$(error LAYOUT is base or compact, not $(LAYOUT))
endif
FLOW_DIR        := $(LAYOUT_BUILD)/flow

export DESIGN_TOP DESIGN_FILES DESIGN_INCLUDES SDC_FUNC SDC_SHIFT THREADS CLK_PERIOD_PS
export PLATFORM_DIR TECH_LEF SC_LEFS MACRO_LEFS LIB_FILES LIB_FILES_FAST LIB_FILES_TYPICAL
export DONT_USE_CELLS CLOCK_GATE_CELL SYNTH_DIR FLOW_DIR NETLIST LAYOUT_SETTINGS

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
	$(call input_hashes,$(SYNTH) $(SYNTH_EFFORT) $(CLK_PERIOD_PS) $(DESIGN_TOP) $(DESIGN_INCLUDES) $(LIB_FILES) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@tail -5 $(SYNTH_DIR)/synth.log

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# Each stage reads the database of the one before and writes its own.
LAYOUT_COMMON := flow/settings.tcl $(LAYOUT_SETTINGS) flow/common.tcl $(PNR_HOOKS) $(SDC_FILES)

define layout_stage
$(FLOW_DIR)/$(1).sha: $(2) flow/$(1).tcl $(LAYOUT_COMMON) FORCE
	$$(call input_hashes,$(PNR) $(PNR_SETTINGS) $(CLK_PERIOD_PS) $(DESIGN_TOP) $(LIB_FILES) $(DONT_USE_CELLS))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sha
	@mkdir -p $(FLOW_DIR)
	$$(PNR_RUN) -log $(FLOW_DIR)/$(1).log flow/$(1).tcl > /dev/null 2>&1 || { tail -40 $(FLOW_DIR)/$(1).log; exit 1; }
	@grep -h '^\[stage\]' $(FLOW_DIR)/$(1).log || true
endef

$(eval $(call layout_stage,1_floorplan,$(NETLIST) $(LAYOUT_OUTLINE) flow/pins.txt))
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
# Layout stages from the clock tree on
# ------------------------------------------------------------------------------
# These open the slow and the fast corner together.
LATE_COMMON := $(LAYOUT_COMMON) flow/corners.tcl

define late_stage
$(FLOW_DIR)/$(1).sha: $(2) flow/$(1).tcl $(LATE_COMMON) FORCE
	$$(call input_hashes,$(PNR) $(PNR_SETTINGS) $(CLK_PERIOD_PS) $(DESIGN_TOP) $(LIB_FILES) $(LIB_FILES_FAST) $(DONT_USE_CELLS))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sha
	@mkdir -p $(FLOW_DIR)
	$$(PNR_RUN) -log $(FLOW_DIR)/$(1).log flow/$(1).tcl > /dev/null 2>&1 || { tail -40 $(FLOW_DIR)/$(1).log; exit 1; }
	@grep -h '^\[stage\]' $(FLOW_DIR)/$(1).log || true
endef

$(eval $(call late_stage,8_cts,$(FLOW_DIR)/7_detail_place.odb))
$(eval $(call late_stage,9_global_route,$(FLOW_DIR)/8_cts.odb))
# Releases 3.1 and 4.1 are the routed layouts of 3.0 and 4.0 with the RTL
# change of 3.1 taken in by an ECO, so that every cell and wire that still
# serves stays where the released layout has it. Their stage 10 is
# flow/10_rtl_eco.tcl on the old layout's ECO stage, built from its commit by
# make release-3.0-layout or release-4.0-layout, and the stages after it are
# this tree's. LAYOUT_FROM=netlist routes this tree's own global routes in
# stage 10 instead and lays the netlist out anew.
LAYOUT_FROM  ?= eco
ECO_RELEASE  := $(if $(filter compact,$(LAYOUT)),4.0,3.0)
ECO_OLD_ODB  := build/release-$(ECO_RELEASE)/src/$(FLOW_DIR)/11_eco.odb
ECO_DIR      := $(LAYOUT_BUILD)/rtl_eco
ECO_TABLE    := $(ECO_DIR)/scan_table.txt
ECO_NETLIST  := $(ECO_DIR)/$(DESIGN_TOP).eco.v

# The stages up to global route of the final layout, which the target checks
# read: the old layout's for an ECO.
ROUTED_FROM_DIR := $(if $(filter eco,$(LAYOUT_FROM)),build/release-$(ECO_RELEASE)/src/$(FLOW_DIR),$(FLOW_DIR))

ifeq ($(LAYOUT_FROM),eco)
$(ECO_OLD_ODB):
	$(MAKE) --no-print-directory release-$(ECO_RELEASE)-layout

$(ROUTED_FROM_DIR)/4_scan_swap.odb $(ROUTED_FROM_DIR)/9_global_route.log: $(ECO_OLD_ODB)

$(ECO_DIR)/scan_table.sha: $(ECO_OLD_ODB) flow/eco_scan_table.tcl flow/common.tcl flow/settings.tcl FORCE
	$(call input_hashes,$(PNR))

$(ECO_TABLE): $(ECO_DIR)/scan_table.sha
	ECO_OLD_ODB=$(ECO_OLD_ODB) ECO_TABLE=$@ \
	  $(PNR_RUN) -log $(ECO_DIR)/scan_table.log flow/eco_scan_table.tcl > /dev/null 2>&1 || { tail -20 $(ECO_DIR)/scan_table.log; exit 1; }
	@grep -h '^\[stage\]' $(ECO_DIR)/scan_table.log

$(ECO_DIR)/netlist.sha: $(NETLIST) $(ECO_TABLE) flow/eco_netlist.tcl FORCE
	$(call input_hashes,$(PNR) $(DESIGN_TOP) $(LIB_FILES))

$(ECO_NETLIST): $(ECO_DIR)/netlist.sha
	ECO_TABLE=$(ECO_TABLE) ECO_NETLIST=$@ \
	  $(PNR_RUN) -log $(ECO_DIR)/netlist.log flow/eco_netlist.tcl > /dev/null 2>&1 || { tail -20 $(ECO_DIR)/netlist.log; exit 1; }
	@grep -h '^\[stage\]' $(ECO_DIR)/netlist.log

$(FLOW_DIR)/10_detail_route.sha: $(ECO_OLD_ODB) $(ECO_NETLIST) rtl/id_version.svh flow/10_rtl_eco.tcl $(LATE_COMMON) FORCE
	$(call input_hashes,$(PNR) $(PNR_SETTINGS) $(CLK_PERIOD_PS) $(DESIGN_TOP) $(LIB_FILES) $(LIB_FILES_FAST) $(DONT_USE_CELLS))

$(FLOW_DIR)/10_detail_route.odb: $(FLOW_DIR)/10_detail_route.sha
	@mkdir -p $(FLOW_DIR)
	ECO_OLD_ODB=$(ECO_OLD_ODB) ECO_NETLIST=$(ECO_NETLIST) \
	  $(PNR_RUN) -log $(FLOW_DIR)/10_detail_route.log flow/10_rtl_eco.tcl > /dev/null 2>&1 || { tail -40 $(FLOW_DIR)/10_detail_route.log; exit 1; }
	@grep -h '^\[stage\]' $(FLOW_DIR)/10_detail_route.log || true
else
$(eval $(call late_stage,10_detail_route,$(FLOW_DIR)/9_global_route.odb))
endif
$(eval $(call late_stage,11_eco,$(FLOW_DIR)/10_detail_route.odb))
$(eval $(call late_stage,12_finish,$(FLOW_DIR)/11_eco.odb))

.PHONY: cts global_route route eco finish
cts:          $(FLOW_DIR)/8_cts.odb
global_route: $(FLOW_DIR)/9_global_route.odb
route:        $(FLOW_DIR)/10_detail_route.odb
eco:          $(FLOW_DIR)/11_eco.odb
finish:       $(FLOW_DIR)/12_finish.odb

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
PLACED_PNG   := $(LAYOUT_PICTURE)_placed.png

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
# Final layout
# ------------------------------------------------------------------------------
FINAL_ODB     := $(FLOW_DIR)/12_finish.odb
FINAL_DEF     := $(FLOW_DIR)/$(DESIGN_TOP).final.def
FINAL_NETLIST := $(FLOW_DIR)/$(DESIGN_TOP).final.v
FINAL_SPEF    := $(FLOW_DIR)/$(DESIGN_TOP).final.spef
FINAL_GDS     := $(FLOW_DIR)/$(DESIGN_TOP).gds
ROUTED_PNG    := $(LAYOUT_PICTURE).png

$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF): $(FINAL_ODB)
	@test -f $@ || { echo "$@ is missing"; exit 1; }

# The SRAMs ship no layout, so they stay empty cells, which sign-off takes as
# black boxes drawn by their LEF pins.
KLAYOUT      ?= klayout
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS     := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
EMPTY_CELLS  := fakeram.*

$(FINAL_GDS): $(FINAL_DEF) scripts/def_to_gds.py
	$(KLAYOUT) -zz -r scripts/def_to_gds.py -rd def=$(FINAL_DEF) -rd gds=$@ -rd top=$(DESIGN_TOP) \
	  -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" -rd cells="$(CELL_GDS)" \
	  -rd empty="$(EMPTY_CELLS)" > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; rm -f $@; exit 1; }
	@grep -h '^def_to_gds.py' $(FLOW_DIR)/gds.log

.PHONY: gds
gds: $(FINAL_GDS)

$(ROUTED_PNG): $(FINAL_DEF) flow/picture.tcl scripts/png_palette.py
	@mkdir -p $(@D)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(FLOW_DIR)/layout.png \
	  $(VIEWER_RUN) flow/picture.tcl > $(FLOW_DIR)/picture_routed.log 2>&1 || { tail -20 $(FLOW_DIR)/picture_routed.log; exit 1; }
	python3 scripts/png_palette.py $(FLOW_DIR)/layout.png $@

.PHONY: picture-routed
picture-routed: $(ROUTED_PNG)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Liberty at each corner in a session of its own, from constraints without the
# port drivers, and the abstract, the netlist, the SPEF and both modes' SDC.
# The kit has one set of RC rules, so one SPEF serves every corner.
VIEWS_DIR    := $(FLOW_DIR)/views
VIEW_SDC_DIR := $(VIEWS_DIR)/constraints
view_libs_SS := $(LIB_FILES)
view_libs_TT := $(LIB_FILES_TYPICAL)
view_libs_FF := $(LIB_FILES_FAST)
VIEW_FILES   := $(foreach corner,SS TT FF,$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib) \
                $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_DIR)/$(DESIGN_TOP).spef \
                $(VIEWS_DIR)/$(DESIGN_TOP).func.sdc $(VIEWS_DIR)/$(DESIGN_TOP).shift.sdc \
                $(VIEWS_DIR)/$(DESIGN_TOP).func_941.sdc

# The router heads the Liberty and the LEF with a line that names it and its
# build. That line is replaced by the project's own, so that the committed
# copies name no tool and compare equal to the views as rebuilt.
VIEW_NOTE    := Generated by make views from the routed block. Do not edit.
VIEW_NOTE_LIB = /* $(VIEW_NOTE) */
VIEW_NOTE_LEF = \# $(VIEW_NOTE)
view_header   = { printf '%s\n' '$(1)'; sed '1,3{/generated-by:/d}' $@.raw; } > $@ && rm -f $@.raw

$(VIEW_SDC_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(FINAL_ODB) $(FINAL_SPEF) flow/timing_view.tcl \
                                  $(patsubst constraints/%,$(VIEW_SDC_DIR)/%,$(SDC_FILES))
	VIEW_CORNER=$* VIEW_LIB_FILES="$(view_libs_$*)" VIEW_SDC=$(VIEW_SDC_DIR)/$(notdir $(SDC_FUNC)) \
	  VIEW_ODB=$(FINAL_ODB) VIEW_SPEF=$(FINAL_SPEF) VIEW_LIB=$@.raw \
	  $(PNR_RUN) -log $(VIEWS_DIR)/$*.log flow/timing_view.tcl > /dev/null 2>&1 || { tail -20 $(VIEWS_DIR)/$*.log; exit 1; }
	@$(call view_header,$(VIEW_NOTE_LIB))

$(VIEWS_DIR)/$(DESIGN_TOP).lef: $(FINAL_ODB) flow/abstract_view.tcl
	@mkdir -p $(@D)
	VIEW_ODB=$(FINAL_ODB) VIEW_LEF=$@.raw \
	  $(PNR_RUN) -log $(VIEWS_DIR)/abstract.log flow/abstract_view.tcl > /dev/null 2>&1 || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }
	@$(call view_header,$(VIEW_NOTE_LEF))

# The functional constraints at the layout's period, and at 941 ps beside them.
$(VIEWS_DIR)/$(DESIGN_TOP).func_941.sdc: $(FINAL_ODB) $(FINAL_SPEF) flow/mode_view.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	CLK_PERIOD_PS=941 VIEW_MODE_SDC=$(SDC_FUNC) VIEW_ODB=$(FINAL_ODB) VIEW_SPEF=$(FINAL_SPEF) VIEW_SDC=$@ \
	  $(PNR_RUN) -log $(VIEWS_DIR)/func_941_sdc.log flow/mode_view.tcl > /dev/null 2>&1 || { tail -20 $(VIEWS_DIR)/func_941_sdc.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN_TOP).%.sdc: $(FINAL_ODB) $(FINAL_SPEF) flow/mode_view.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	VIEW_MODE_SDC=constraints/$(DESIGN_TOP).$*.sdc VIEW_ODB=$(FINAL_ODB) VIEW_SPEF=$(FINAL_SPEF) VIEW_SDC=$@ \
	  $(PNR_RUN) -log $(VIEWS_DIR)/$*_sdc.log flow/mode_view.tcl > /dev/null 2>&1 || { tail -20 $(VIEWS_DIR)/$*_sdc.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN_TOP).v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_TOP).spef: $(FINAL_SPEF)
	@mkdir -p $(@D)
	cp $< $@

.PHONY: views
views: $(VIEW_FILES)

# Committed views
# make handoff copies the abstract and the Liberty into handoff/, where sign-off
# compares each with its rebuilt view. GDS, netlist and SPEF stay in the build.
# A view that names one of the tools or a path of the kit is not copied. The
# folder is the layout's: handoff/3.1 for the base, handoff/4.1 for the
# compact derivative. Those of earlier releases stay as they were handed off.
HANDOFF_DIR     := $(LAYOUT_HANDOFF)
HANDOFF_FILES   := $(patsubst $(VIEWS_DIR)/%,$(HANDOFF_DIR)/%,$(filter %.lib %.lef,$(VIEW_FILES)))
handoff_refused := $(foreach word,$(SYNTH) $(PNR) $(SIM) $(EQUIV) $(FLOW_HOME) $(PDK_ROOT),-e '$(word)')

$(HANDOFF_DIR)/%: $(VIEWS_DIR)/% FORCE
	@mkdir -p $(@D)
	@if grep -q -i -F $(handoff_refused) $<; then \
	  grep -m 5 -n -i -F $(handoff_refused) $<; echo "$< names a tool or a path of the kit"; exit 1; fi
	cp $< $@

.PHONY: handoff
handoff: $(HANDOFF_FILES)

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

# Each layout checked against the other's settings must fail, on the
# utilization at least: the compact derivative starts at 58% of its core, the
# base at 48% of its own.
CROSS_SETTINGS := $(if $(LAYOUT_SETTINGS),,flow/settings_compact.tcl)

.PHONY: floorplan-check-cross
floorplan-check-cross: $(PLACED_DEF)
	@CHECK_DEF=$(PLACED_DEF) LAYOUT_SETTINGS="$(CROSS_SETTINGS)" $(PNR_RUN) scripts/check_floorplan.tcl \
	  > $(FLOW_DIR)/floorplan_check_cross.log 2>&1; status=$$?; \
	  grep -E '^FAIL' $(FLOW_DIR)/floorplan_check_cross.log | head -20; \
	  if [ $$status -eq 0 ]; then echo "the check passed the $(LAYOUT) floorplan against the other layout's settings"; exit 1; fi; \
	  grep -q '^FAIL utilization' $(FLOW_DIR)/floorplan_check_cross.log || { echo "utilization not caught"; exit 1; }; \
	  echo "$(LAYOUT) floorplan against the other layout's settings caught (exit $$status)"

# ------------------------------------------------------------------------------
# Early sign-off and equivalence
# ------------------------------------------------------------------------------
SIGNOFF_CONFIG ?= $(LAYOUT_CONFIG)
PLACED_NETLIST := $(FLOW_DIR)/$(DESIGN_TOP).placed.v

.PHONY: early equiv
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

$(PLACED_NETLIST): $(FLOW_DIR)/7_detail_place.odb
	@test -f $@ || { echo "$@ is missing"; exit 1; }

equiv: $(PLACED_NETLIST) $(NETLIST)
	$(EQUIV_RUN) $(PLACED_NETLIST) $(FLOW_DIR)/equiv

# The final netlist against this tree's RTL, which the RTL ECO must meet. The
# bad case compares it with the RTL of releases 3.0 and 4.0 (commit e2af36d),
# from which the ECO departs, and must fail.
ECO_BASE_RTL_DIR := $(LAYOUT_BUILD)/rtl_e2af36d

.PHONY: equiv-final equiv-final-bad
equiv-final: $(FINAL_NETLIST) $(NETLIST)
	$(EQUIV_RUN) $(FINAL_NETLIST) $(FLOW_DIR)/equiv_final

equiv-final-bad: $(FINAL_NETLIST) $(NETLIST)
	@rm -rf $(ECO_BASE_RTL_DIR) && mkdir -p $(ECO_BASE_RTL_DIR)
	@git archive e2af36db1ec9e17da1cfd0d594ca5a1b9e06e11b rtl design.json | tar -x -C $(ECO_BASE_RTL_DIR)
	@$(EQUIV_RUN) $(FINAL_NETLIST) $(FLOW_DIR)/equiv_final_bad \
	  $$(cd $(ECO_BASE_RTL_DIR) && python3 -c 'import json; print(" ".join("$(ECO_BASE_RTL_DIR)/" + f for f in json.load(open("design.json"))["files"]))') \
	  > $(FLOW_DIR)/equiv_final_bad.log 2>&1; status=$$?; \
	  grep -m 1 'Verdict' $(FLOW_DIR)/equiv_final_bad.log; \
	  if [ $$status -eq 0 ]; then echo "the final netlist proved equal to the RTL before the change"; exit 1; fi; \
	  echo "the RTL before the change told apart (exit $$status)"

# The base of release 3.0 is commit 13d1a89, and 3.0 must keep its function at
# every port. equiv-base proves the placed netlist of this tree equal to the
# RTL of that commit. Registers that no reset sets are taken to hold any value
# once the reset ends, in both designs. From release 3.1 the end of a sort and
# the ID version differ from the base, so the check serves release 3.0 at its
# own commit (e2af36d) and fails on this tree.
BASE_COMMIT  := 13d1a897c7e775a6b18ba4c91563fb74c9fa12d8
BASE_RTL_DIR := build/base_rtl

.PHONY: equiv-base
equiv-base: $(PLACED_NETLIST) $(NETLIST)
	rm -rf $(BASE_RTL_DIR) && mkdir -p $(BASE_RTL_DIR)
	git archive $(BASE_COMMIT) rtl design.json | tar -x -C $(BASE_RTL_DIR)
	EQUIV_UNSET=chosen_after_reset $(EQUIV_RUN) $(PLACED_NETLIST) $(FLOW_DIR)/equiv_base \
	  $$(cd $(BASE_RTL_DIR) && python3 -c 'import json; print(" ".join("$(BASE_RTL_DIR)/" + f for f in json.load(open("design.json"))["files"]))')

# ------------------------------------------------------------------------------
# Complete sign-off
# ------------------------------------------------------------------------------
# Results in build/signoff/$(DESIGN_TOP)/. A whole run takes about 50 minutes
# with four jobs, and nothing heavy should run beside it.
SIGNOFF_JOBS ?= 4

# The layout of this tree is a trial of the next base, not a release, so its
# runs compare their figures with runs/signoff.csv and record nothing.
# RECORD=1 records them, and RELEASE=1 applies the release bars.
SIGNOFF_FLAGS ?= $(if $(filter 1,$(RELEASE)),--release,$(if $(filter 1,$(RECORD)),--record))

# The main configuration signs the layout off at 941 ps, against the pins and
# outline of release 1.1 (those of 2.0 and 2.1 are equal to them), and the
# second one at the 1.25 GHz grade (800 ps), with the testbench and its power
# workload at that period and cfg_clk at the chip's 10 ns.
SIGNOFF_CONFIG_1250 ?= $(LAYOUT_CONFIG_1250)
DESIGN_1250         := build/design/$(DESIGN_TOP)_1250.json
FROZEN_START        := build/release-1.1/src/build/eco1/flow/$(DESIGN_TOP).final.def

$(DESIGN_1250): design.json scripts/design_grade.py
	@mkdir -p $(@D)
	python3 scripts/design_grade.py design.json $@ --period-ns 0.8 --run-cfg-period-ns 10

$(FROZEN_START):
	$(MAKE) --no-print-directory release-1.1-layout

# The pins of release 1.1, which every later layout keeps. The table is
# committed; make pins-freeze writes it again from the 1.1 layout.
.PHONY: pins-freeze
pins-freeze: $(FROZEN_START) scripts/pin_table.py
	python3 scripts/pin_table.py $(FROZEN_START) flow/pins.txt --source "the final DEF of release 1.1 (make release-1.1-layout)"

.PHONY: signoff-run signoff-run-1250 feed-points
signoff-run: $(NETLIST) $(FINAL_DEF) $(FINAL_GDS) $(FROZEN_START)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-run-1250: $(NETLIST) $(FINAL_DEF) $(FINAL_GDS) $(DESIGN_1250)
	signoff run $(SIGNOFF_CONFIG_1250) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The supply feed points of the configuration, from the straps of the final DEF.
feed-points: $(FINAL_DEF)
	@python3 scripts/feed_points.py $(FINAL_DEF) --phase $(or $(PHASE),25)

# ------------------------------------------------------------------------------
# Drop at each bump column phase
# ------------------------------------------------------------------------------
# make drop-phases runs the power and drop checks of the 800 ps configuration
# once for each phase of the chip's bump columns, 0 to 45 um in 5 um steps,
# PHASE_JOBS at a time, and writes the feed points of the worst phase into the
# layout's feed file, which both of its configurations include. Each run has
# its own folder under build/.../phases. A run of about six minutes needs
# two cores and about 4 GB.
PHASES      ?= 0 5 10 15 20 25 30 35 40 45
PHASE_JOBS  ?= 5
PHASES_DIR  := $(LAYOUT_BUILD)/phases
LAYOUT_FEED := $(LAYOUT_FEED_FILE)

.PHONY: drop-phases drop-phases-table
drop-phases: $(NETLIST) $(FINAL_DEF) $(FINAL_GDS) $(DESIGN_1250) scripts/drop_phases.py scripts/feed_points.py
	rm -rf $(PHASES_DIR)
	python3 scripts/drop_phases.py configs --config $(SIGNOFF_CONFIG_1250) --feed $(LAYOUT_FEED) \
	  --def $(FINAL_DEF) --out $(PHASES_DIR) --phases $(PHASES)
	@printf '%s\n' $(PHASES) | xargs -P $(PHASE_JOBS) -I{} sh -c \
	  'name=p$$(printf %02d {}); signoff run $(PHASES_DIR)/$$name.toml --only power,ir -j 2 --out $(PHASES_DIR)/$$name \
	     > $(PHASES_DIR)/$$name.log 2>&1; tail -1 $(PHASES_DIR)/$$name.log'
	$(MAKE) --no-print-directory drop-phases-table

drop-phases-table:
	python3 scripts/drop_phases.py table --feed $(LAYOUT_FEED) --def $(FINAL_DEF) --out $(PHASES_DIR) \
	  --phases $(PHASES) --title "$(LAYOUT_TITLE)" $(if $(filter 1,$(WRITE_FEED)),--write)

# ------------------------------------------------------------------------------
# ID version cells
# ------------------------------------------------------------------------------
# The eight tie cells of the ID version must stay, dont_touch, beside the read
# multiplexer that they feed. The bad run removes one of them first.
VERSION_REACH_UM ?= 20
version_cells     = VERSION_LAYOUT=$(1) VERSION_REACH_UM=$(VERSION_REACH_UM) VERSION_DROP=$(2) \
                      $(PNR_RUN) scripts/check_version_cells.tcl > $(3) 2>&1

.PHONY: version-cells version-cells-placed version-cells-bad
version-cells: $(FINAL_ODB)
	@status=0; $(call version_cells,$(FINAL_ODB),,$(FLOW_DIR)/version_cells.log) || status=1; \
	grep -E '^(PASS|FAIL|VERSION|Error|note)' $(FLOW_DIR)/version_cells.log; exit $$status

version-cells-placed: $(FLOW_DIR)/7_detail_place.odb
	@status=0; $(call version_cells,$(FLOW_DIR)/7_detail_place.odb,,$(FLOW_DIR)/version_cells_placed.log) || status=1; \
	grep -E '^(FAIL|VERSION|Error|note)' $(FLOW_DIR)/version_cells_placed.log; exit $$status

version-cells-bad: $(FLOW_DIR)/7_detail_place.odb
	@$(call version_cells,$(FLOW_DIR)/7_detail_place.odb,'u_csr_port.u_id_version.g_bit[4].g_high.u_tie',$(FLOW_DIR)/version_cells_bad.log); \
	status=$$?; grep -E '^(FAIL|VERSION|Error|note)' $(FLOW_DIR)/version_cells_bad.log; \
	if [ $$status -eq 0 ]; then echo "the version check passed a layout without bit 4's cell"; exit 1; fi; \
	grep -q '^FAIL bit 4: no tie cell' $(FLOW_DIR)/version_cells_bad.log || { echo "the missing cell was not named"; exit 1; }; \
	echo "layout without bit 4's cell caught (exit $$status)"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# The groups are made in global placement, and the clock tree stage marks the
# flops dont_touch, so both stages hash the procedures too.
$(FLOW_DIR)/5_global_place.sha $(FLOW_DIR)/8_cts.sha: flow/spares.tcl

# The placed check writes the spares' places, which the final layout must keep.
# A DEF holds no dont_touch, so each layout is also checked as a database.
SPARES_TABLE  := $(FLOW_DIR)/spares_placed.txt
SPARES_LINES  := '^(PASS|FAIL|SKIP|SPARES|Error)'
# SPARES_USED, the table of spares that a fix took, is given to the checks of
# the final layout alone.
SPARES_USED   ?=
spares_check   = SPARES_LAYOUT=$(1) SPARES_TABLE=$(2) SPARES_REFERENCE=$(3) SPARES_USED=$(5) \
                   $(PNR_RUN) scripts/check_spares.tcl > $(4) 2>&1

.PHONY: spares-check spares-check-bad spares-check-final
spares-check: $(PLACED_DEF)
	@status=0; \
	$(call spares_check,$(PLACED_DEF),$(SPARES_TABLE),,$(FLOW_DIR)/spares_check.log) || status=1; \
	grep -E $(SPARES_LINES) $(FLOW_DIR)/spares_check.log; \
	$(call spares_check,$(FLOW_DIR)/7_detail_place.odb,,,$(FLOW_DIR)/spares_check_odb.log) || status=1; \
	grep -E $(SPARES_LINES) $(FLOW_DIR)/spares_check_odb.log | grep -E 'dont_touch|^FAIL|^SPARES|^Error'; \
	exit $$status

# The final layout keeps the spares of the placement it was routed from: for
# the RTL ECO, that of the old release, whose placed check writes its own
# table here.
ifeq ($(LAYOUT_FROM),eco)
SPARES_ORIGIN := $(FLOW_DIR)/spares_origin.txt

.PHONY: spares-check-origin
spares-check-origin: $(ECO_OLD_ODB)
	@status=0; \
	$(call spares_check,$(ROUTED_FROM_DIR)/$(DESIGN_TOP).placed.def,$(SPARES_ORIGIN),,$(FLOW_DIR)/spares_check_origin.log) || status=1; \
	grep -E $(SPARES_LINES) $(FLOW_DIR)/spares_check_origin.log; \
	exit $$status
else
SPARES_ORIGIN := $(SPARES_TABLE)

.PHONY: spares-check-origin
spares-check-origin: spares-check
endif

spares-check-final: $(FINAL_DEF) spares-check-origin
	@status=0; \
	$(call spares_check,$(FINAL_DEF),,$(SPARES_ORIGIN),$(FLOW_DIR)/spares_check_final.log,$(SPARES_USED)) || status=1; \
	grep -E $(SPARES_LINES) $(FLOW_DIR)/spares_check_final.log; \
	$(call spares_check,$(FINAL_ODB),,,$(FLOW_DIR)/spares_check_final_odb.log,$(SPARES_USED)) || status=1; \
	grep -E $(SPARES_LINES) $(FLOW_DIR)/spares_check_final_odb.log | grep -E 'dont_touch|^FAIL|^SPARES|^Error'; \
	exit $$status

# The bad layout is the placed DEF without groups r3_c0 and r4_c0, the two that
# serve the corner north of replica 0, and with one fault for each other item:
# an inverter loose and turned, a NAND input and a flop clock cut off, an
# inverter output on a tie net, and a buffer and an inverter moved into a macro
# halo and to the core edge. A copy of the placed database has one NAND freed
# of dont_touch. The check must fail on every item.
SPARES_BAD_GROUPS := spare_r[34]_c0_
SPARES_BAD_ITEMS  := 'group r3_c0: 0 of' 'group r4_c0: 0 of' 'spare cells' 'inputs on' 'outputs open' \
                     'spare flops clocked' 'spares FIRM' 'spares on sites' 'spares clear of the macros' \
                     'spares 5.0 um' 'reach' 'same masters'

$(SPARES_TABLE): $(PLACED_DEF) scripts/check_spares.tcl flow/spares.tcl
	@$(call spares_check,$(PLACED_DEF),$@,,$(FLOW_DIR)/spares_table.log) || \
	  { rm -f $@; grep -E '^(FAIL|SPARES|Error)' $(FLOW_DIR)/spares_table.log; exit 1; }

spares-check-bad: $(PLACED_DEF) $(SPARES_TABLE)
	@total=$$(awk '/^COMPONENTS/ { print $$2 }' $(PLACED_DEF)); \
	gone=$$(sed -n '/^COMPONENTS/,/^END COMPONENTS/p' $(PLACED_DEF) | grep -c '^ *- $(SPARES_BAD_GROUPS)'); \
	sed -e '/^COMPONENTS/,/^END COMPONENTS/{/^ *- $(SPARES_BAD_GROUPS)/d}' \
	    -e "s/^COMPONENTS $$total ;/COMPONENTS $$((total - gone)) ;/" \
	    -e 's/ ( $(SPARES_BAD_GROUPS)[^ ]* [^ ]* )//g' \
	    -e '/^ *- spare_r0_c0_inv_0 /{s/+ FIXED/+ PLACED/;s/) [A-Z]* ;$$/) S ;/}' \
	    -e 's/ ( spare_r0_c1_nand2_0 A )//' \
	    -e 's/ ( spare_r0_c2_sdff_0 CLK )//' \
	    -e 's/^\( *- spare_r0_c3_low\) (/\1 ( spare_r0_c3_inv_0 Y ) (/' \
	    -e '/^ *- spare_r0_c4_buf_0 /s/( [0-9]* [0-9]* )/( 166000 16200 )/' \
	    -e '/^ *- spare_r0_c4_inv_0 /s/( [0-9]* [0-9]* )/( 100008 2970 )/' \
	    $(PLACED_DEF) > $(FLOW_DIR)/spares_bad.def
	@printf '%s\n' 'read_db $(FLOW_DIR)/7_detail_place.odb' \
	  '[[ord::get_db_block] findInst spare_r1_c1_nand2_0] setDoNotTouch 0' \
	  'write_db $(FLOW_DIR)/spares_bad.odb' > $(FLOW_DIR)/spares_bad.tcl
	@$(PNR_RUN) $(FLOW_DIR)/spares_bad.tcl > $(FLOW_DIR)/spares_bad_odb.log 2>&1 || { tail -5 $(FLOW_DIR)/spares_bad_odb.log; exit 1; }
	@$(call spares_check,$(FLOW_DIR)/spares_bad.def,,$(SPARES_TABLE),$(FLOW_DIR)/spares_check_bad.log); status=$$?; \
	$(call spares_check,$(FLOW_DIR)/spares_bad.odb,,,$(FLOW_DIR)/spares_check_bad_odb.log); status_odb=$$?; \
	grep -E '^(FAIL|SPARES|Error)' $(FLOW_DIR)/spares_check_bad.log $(FLOW_DIR)/spares_check_bad_odb.log | sed 's/^[^:]*log://'; \
	if [ $$status -eq 0 ] || [ $$status_odb -eq 0 ]; then echo "the check passed a bad layout"; exit 1; fi; \
	missed=0; \
	for item in $(SPARES_BAD_ITEMS); do \
	  grep -q "^FAIL $$item" $(FLOW_DIR)/spares_check_bad.log || { echo "not caught: $$item"; missed=1; }; \
	done; \
	grep -q '^FAIL dont_touch on every spare' $(FLOW_DIR)/spares_check_bad_odb.log || { echo "not caught: dont_touch"; missed=1; }; \
	[ $$missed -eq 0 ] || exit 1; \
	echo "bad spare layouts caught (exit $$status and $$status_odb)"

# A trial fix on the final layout: one inverter and one flop in each of three
# groups take a design net in metal only. It must route clean and leave every
# cell where it was. The bad trial also moves one cell, which must be found.
SPARE_TRIAL_LOG := $(FLOW_DIR)/spare_trial.log
SPARE_TRIAL_BAD_LOG := $(FLOW_DIR)/spare_trial_bad.log

.PHONY: spares-trial spares-trial-bad
spares-trial: $(FINAL_ODB) flow/spare_trial.tcl
	@$(PNR_RUN) -log $(SPARE_TRIAL_LOG) flow/spare_trial.tcl > /dev/null 2>&1; status=$$?; \
	  grep -hE '^\[trial\]|SPARE TRIAL|ERROR' $(SPARE_TRIAL_LOG); \
	  grep -q '^SPARE TRIAL PASSED' $(SPARE_TRIAL_LOG) && exit $$status; exit 1

spares-trial-bad: $(FINAL_ODB) flow/spare_trial.tcl
	@SPARE_TRIAL_BAD=1 $(PNR_RUN) -log $(SPARE_TRIAL_BAD_LOG) flow/spare_trial.tcl > /dev/null 2>&1; status=$$?; \
	  grep -hE '^\[trial\]|SPARE TRIAL|ERROR' $(SPARE_TRIAL_BAD_LOG); \
	  if [ $$status -eq 0 ]; then echo "the trial passed a moved cell"; exit 1; fi; \
	  grep -q '^\[trial\] FAIL cells' $(SPARE_TRIAL_BAD_LOG) || { echo "moved cell not caught"; exit 1; }; \
	  echo "moved cell caught (exit $$status)"

# A picture of the placed groups alone, with the macros round them.
SPARES_PNG    := $(LAYOUT_PICTURE)_spares.png
SPARES_PREFIX := $(shell awk '$$2 == "spare_prefix" { print $$3 }' flow/settings.tcl)

$(SPARES_PNG): $(PLACED_DEF) flow/picture.tcl scripts/png_palette.py
	@mkdir -p $(@D)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(FLOW_DIR)/layout_spares.png PICTURE_ONLY='$(SPARES_PREFIX)_r*' \
	  $(VIEWER_RUN) flow/picture.tcl > $(FLOW_DIR)/picture_spares.log 2>&1 || { tail -20 $(FLOW_DIR)/picture_spares.log; exit 1; }
	python3 scripts/png_palette.py $(FLOW_DIR)/layout_spares.png $@

.PHONY: picture-spares
picture-spares: $(SPARES_PNG)
