# ==============================================================================
# scripts.mk    scan shift, reset simulation and target checks
# ==============================================================================
# Included after flow/flow.mk, whose kit, folder and hash variables it uses.

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# By default the final layout, as the sign-off configuration or a file that it
# includes names it. Give LAYOUT_DEF=build/flow/echo_slice.placed.def to check
# the placed design.
SCRIPTS_DIR     := $(LAYOUT_BUILD)/scripts
SIGNOFF_CONFIG  ?= $(LAYOUT_CONFIG)
SIGNOFF_REPORT  ?= build/signoff/$(LAYOUT_NAME)/report.json
LAYOUT_DEF      ?= $(shell python3 scripts/config_value.py $(SIGNOFF_CONFIG) files def)
START_LAYOUT    ?= $(ROUTED_FROM_DIR)/4_scan_swap.odb
OUTLINE         ?= $(LAYOUT_OUTLINE)

# The netlist is written from the layout itself, so that it is exactly the
# one that sign-off reads. GATE_NETLIST can name another.
LAYOUT_FACTS    := $(SCRIPTS_DIR)/layout.json
START_FACTS     := $(SCRIPTS_DIR)/start.json
GATE_NETLIST    ?= $(SCRIPTS_DIR)/layout.v

# Cells come from their Liberty functions, clock gates from a latch model and
# the memories from the testbench's models.
CELL_MODELS     := $(SCRIPTS_DIR)/cells.sv
CELL_LIBERTY    = $(filter-out $(MACRO_LIBS),$(LIB_FILES))
HAND_MODELS     ?= tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv
GATE_MODELS     = $(CELL_MODELS) $(HAND_MODELS)

# ------------------------------------------------------------------------------
# Layout figures and netlist
# ------------------------------------------------------------------------------
$(SCRIPTS_DIR)/layout.sha: $(LAYOUT_DEF) scripts/layout_facts.tcl FORCE
	@test -n "$(LAYOUT_DEF)" || { echo "$(SIGNOFF_CONFIG) names no DEF under [files]"; exit 1; }
	$(call input_hashes,$(PNR) $(LAYOUT_DEF))

$(LAYOUT_FACTS) $(SCRIPTS_DIR)/layout.v &: $(SCRIPTS_DIR)/layout.sha
	FACTS_LAYOUT=$(LAYOUT_DEF) FACTS_JSON=$(LAYOUT_FACTS) FACTS_NETLIST=$(SCRIPTS_DIR)/layout.v \
	  $(PNR_RUN) scripts/layout_facts.tcl > $(SCRIPTS_DIR)/layout.log 2>&1 || { tail -20 $(SCRIPTS_DIR)/layout.log; exit 1; }
	@grep -h '^\[facts\]' $(SCRIPTS_DIR)/layout.log

$(SCRIPTS_DIR)/start.sha: $(START_LAYOUT) scripts/layout_facts.tcl FORCE
	$(call input_hashes,$(PNR) $(START_LAYOUT))

$(START_FACTS): $(SCRIPTS_DIR)/start.sha
	FACTS_LAYOUT=$(START_LAYOUT) FACTS_JSON=$@ \
	  $(PNR_RUN) scripts/layout_facts.tcl > $(SCRIPTS_DIR)/start.log 2>&1 || { tail -20 $(SCRIPTS_DIR)/start.log; exit 1; }
	@grep -h '^\[facts\]' $(SCRIPTS_DIR)/start.log

$(CELL_MODELS): $(GATE_NETLIST) scripts/cell_models.py scripts/gate_netlist.py
	@mkdir -p $(@D)
	@python3 scripts/cell_models.py --netlist $(GATE_NETLIST) --liberty $(CELL_LIBERTY) \
	  --hand $(HAND_MODELS) --out $@

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
# Chains, lengths and inversions are traced in the layout. The netlist is then
# shifted through with scan_en high and both clocks at 100 MHz.
SCAN_BENCH := tests/scan/scan_shift_tb.sv
scan_shift  = python3 scripts/scan_shift.py --def $(LAYOUT_DEF) --netlist $(1) --models $(GATE_MODELS) \
                --bench $(SCAN_BENCH) --out $(2) --sim '$(call sim_gates,$(2)/files.f,scan_shift_tb)'

.PHONY: scan-shift scan-shift-bad
scan-shift: $(GATE_NETLIST) $(CELL_MODELS)
	@$(call scan_shift,$(GATE_NETLIST),$(SCRIPTS_DIR)/scan_shift)

# The bad netlist has the scan inputs of flop 100 of chains 2 and 5 swapped.
# Both chains keep their lengths, so only their own patterns can tell.
scan-shift-bad: $(GATE_NETLIST) $(CELL_MODELS)
	@python3 scripts/plant_fault.py swap-scan $(GATE_NETLIST) $(SCRIPTS_DIR)/scan_shift_bad.v --def $(LAYOUT_DEF)
	@$(call scan_shift,$(SCRIPTS_DIR)/scan_shift_bad.v,$(SCRIPTS_DIR)/scan_shift_bad) \
	  > $(SCRIPTS_DIR)/scan_shift_bad.log 2>&1; status=$$?; \
	  grep -E '^FAIL|SCAN SHIFT' $(SCRIPTS_DIR)/scan_shift_bad.log; \
	  if [ $$status -eq 0 ]; then echo "the scan shift passed a bad netlist"; exit 1; fi; \
	  grep -q '^FAIL chain  2 ' $(SCRIPTS_DIR)/scan_shift_bad.log || { echo "chain 2 not caught"; exit 1; }; \
	  grep -q '^FAIL chain  5 ' $(SCRIPTS_DIR)/scan_shift_bad.log || { echo "chain 5 not caught"; exit 1; }; \
	  echo "bad scan netlist caught (exit $$status)"

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------
# RESET_ZERO names registers that must also read 0 once both resets have
# acted, from the start with every register unknown. CTRL.HEAD and the
# ingest's discard state are cleared by a core reset only while the
# configuration side is in reset too, as at power-up.
RESET_BENCH := tests/reset/reset_sim_tb.sv
RESET_ZERO  ?= u_csr_port.ctrl_head u_scatter_ingest.draining
reset_sim   = python3 scripts/reset_sim.py --netlist $(1) --models $(GATE_MODELS) --bench $(RESET_BENCH) \
                --out $(2) $(if $(RESET_ZERO),--zero $(RESET_ZERO)) --sim '$(call sim_gates,$(2)/files.f,reset_sim_tb)'

.PHONY: reset-sim reset-sim-bad
reset-sim: $(GATE_NETLIST) $(CELL_MODELS)
	@$(call reset_sim,$(GATE_NETLIST),$(SCRIPTS_DIR)/reset_sim)

# The bad netlist has the scat_ready register fed from its own output, so
# that the reset never reaches it.
reset-sim-bad: $(GATE_NETLIST) $(CELL_MODELS)
	@python3 scripts/plant_fault.py cut-reset $(GATE_NETLIST) $(SCRIPTS_DIR)/reset_sim_bad.v
	@$(call reset_sim,$(SCRIPTS_DIR)/reset_sim_bad.v,$(SCRIPTS_DIR)/reset_sim_bad) \
	  > $(SCRIPTS_DIR)/reset_sim_bad.log 2>&1; status=$$?; \
	  grep -E '^FAIL|RESET SIM' $(SCRIPTS_DIR)/reset_sim_bad.log; \
	  if [ $$status -eq 0 ]; then echo "the reset simulation passed a bad netlist"; exit 1; fi; \
	  grep -q '^FAIL scat_ready ' $(SCRIPTS_DIR)/reset_sim_bad.log || { echo "scat_ready not caught"; exit 1; }; \
	  echo "bad reset netlist caught (exit $$status)"

# The second bad netlist has CTRL.HEAD fed from its own output, so that the
# power-up leaves it unknown.
.PHONY: reset-sim-zero-bad
reset-sim-zero-bad: $(GATE_NETLIST) $(CELL_MODELS)
	@python3 scripts/plant_fault.py cut-reset $(GATE_NETLIST) $(SCRIPTS_DIR)/reset_sim_zero_bad.v \
	  --register 'u_csr_port\.ctrl_head\$$.*'
	@$(call reset_sim,$(SCRIPTS_DIR)/reset_sim_zero_bad.v,$(SCRIPTS_DIR)/reset_sim_zero_bad) \
	  > $(SCRIPTS_DIR)/reset_sim_zero_bad.log 2>&1; status=$$?; \
	  grep -E '^FAIL|RESET SIM' $(SCRIPTS_DIR)/reset_sim_zero_bad.log; \
	  if [ $$status -eq 0 ]; then echo "the reset simulation passed a bad netlist"; exit 1; fi; \
	  grep -q '^FAIL zero u_csr_port.ctrl_head ' $(SCRIPTS_DIR)/reset_sim_zero_bad.log || { echo "ctrl_head not caught"; exit 1; }; \
	  echo "power-up with CTRL.HEAD cut from its reset caught (exit $$status)"

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
ROUTE_LOG     ?= $(ROUTED_FROM_DIR)/9_global_route.log
check_targets = python3 scripts/check_targets.py --start $(START_FACTS) --final $(LAYOUT_FACTS) \
                  --report $(2) --route-log $(3) --outline $(1) --start-utilization $(START_UTILIZATION)

.PHONY: targets targets-1250 targets-bad outline-freeze
targets: $(START_FACTS) $(LAYOUT_FACTS)
	@$(call check_targets,$(OUTLINE),$(SIGNOFF_REPORT),$(ROUTE_LOG))

# The same layout against the report of the 800 ps sign-off.
SIGNOFF_REPORT_1250 ?= build/signoff/$(LAYOUT_NAME)-1250/report.json
targets-1250: $(START_FACTS) $(LAYOUT_FACTS)
	@$(MAKE) --no-print-directory targets SIGNOFF_REPORT=$(SIGNOFF_REPORT_1250)

# The bad case has the frozen outline made eight rows (2.16 um) taller, a copy
# of the report with 12 um of signal wire on M8, and a copy of the global
# route log whose second route overflowed. Each must be caught.
targets-bad: $(START_FACTS) $(LAYOUT_FACTS)
	@awk '$$1 == "die_height_um" { printf "die_height_um  %.3f\n", $$2 + 2.16; next } { print }' \
	  $(OUTLINE) > $(SCRIPTS_DIR)/outline_bad.txt
	@python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["figures"]["wire_length_M8_um"] = 12.0; \
	  json.dump(r, open(sys.argv[2], "w"))' $(SIGNOFF_REPORT) $(SCRIPTS_DIR)/report_bad.json
	@awk '/global route without overflow/ && ++n == 2 { print "global route overflows on 3 gcell edges"; next } { print }' \
	  $(ROUTE_LOG) > $(SCRIPTS_DIR)/route_bad.log
	@$(call check_targets,$(SCRIPTS_DIR)/outline_bad.txt,$(SCRIPTS_DIR)/report_bad.json,$(SCRIPTS_DIR)/route_bad.log) \
	  > $(SCRIPTS_DIR)/targets_bad.log 2>&1; status=$$?; \
	  grep -E '^echo_slice_targets|TARGETS' $(SCRIPTS_DIR)/targets_bad.log; \
	  if [ $$status -eq 0 ]; then echo "the target check passed a bad layout"; exit 1; fi; \
	  for key in outline routing_layers overflow; do \
	    grep -q "^echo_slice_targets $$key " $(SCRIPTS_DIR)/targets_bad.log || { echo "$$key not caught"; exit 1; }; \
	  done; \
	  echo "grown outline, M8 wire and overflow caught (exit $$status)"

# Writes the outline of LAYOUT_DEF as the frozen one.
outline-freeze: $(LAYOUT_FACTS)
	python3 scripts/check_targets.py --final $(LAYOUT_FACTS) --outline $(OUTLINE) --freeze

# ------------------------------------------------------------------------------
# Port budgets from the timing views
# ------------------------------------------------------------------------------
# The layout's committed views by default (handoff/3.1, or handoff/4.1 with
# LAYOUT=compact). LIBERTY_DIR=build/flow/views reads the views as just built.
LIBERTY_DIR     ?= $(LAYOUT_HANDOFF)
LIBERTY_BAD_DIR ?= $(SCRIPTS_DIR)/liberty_bad
liberty_budget   = python3 scripts/liberty_budget.py --slow $(1)/$(DESIGN_TOP)_SS.lib --fast $(1)/$(DESIGN_TOP)_FF.lib \
                     --limits $(2) --config $(SIGNOFF_CONFIG) --design design.json

.PHONY: liberty-budget liberty-budget-1250 liberty-budget-bad
liberty-budget:
	@$(call liberty_budget,$(LIBERTY_DIR),signoff/$(DESIGN_TOP).limits.toml)

# The same budgets with clk at 800 ps.
liberty-budget-1250:
	@$(call liberty_budget,$(LIBERTY_DIR),signoff/$(DESIGN_TOP).limits.toml) --clk-period-ps 800

# The bad slow view has the setup arc of chirp_strobe moved to the falling
# edge, and the bad limits give the cascade output a budget of 900 ps. Each
# run must fail and name its interface.
liberty-budget-bad:
	@mkdir -p $(LIBERTY_BAD_DIR)
	@sed '/pin("chirp_strobe")/,/^    }/ s/setup_rising/setup_falling/' $(LIBERTY_DIR)/$(DESIGN_TOP)_SS.lib \
	  > $(LIBERTY_BAD_DIR)/$(DESIGN_TOP)_SS.lib
	@cp $(LIBERTY_DIR)/$(DESIGN_TOP)_FF.lib $(LIBERTY_BAD_DIR)/$(DESIGN_TOP)_FF.lib
	@sed '/name = "casc_out_\*"/,/output_ns/ s/0\.330/0.900/' signoff/$(DESIGN_TOP).limits.toml \
	  > $(LIBERTY_BAD_DIR)/limits.toml
	@$(call liberty_budget,$(LIBERTY_BAD_DIR),signoff/$(DESIGN_TOP).limits.toml) \
	  > $(LIBERTY_BAD_DIR)/arc.log 2>&1; status=$$?; \
	  grep -E '^FAIL|LIBERTY BUDGET' $(LIBERTY_BAD_DIR)/arc.log; \
	  if [ $$status -eq 0 ]; then echo "the budget check passed a view without a setup arc"; exit 1; fi; \
	  grep -q '^FAIL chirp strobe: figures missing for chirp_strobe' $(LIBERTY_BAD_DIR)/arc.log || { echo "missing arc not caught"; exit 1; }
	@$(call liberty_budget,$(LIBERTY_DIR),$(LIBERTY_BAD_DIR)/limits.toml) \
	  > $(LIBERTY_BAD_DIR)/budget.log 2>&1; status=$$?; \
	  grep -E '^FAIL|LIBERTY BUDGET' $(LIBERTY_BAD_DIR)/budget.log; \
	  if [ $$status -eq 0 ]; then echo "the budget check passed a missed budget"; exit 1; fi; \
	  grep -q '^FAIL cascade output: .* budget of 900 ps' $(LIBERTY_BAD_DIR)/budget.log || { echo "missed budget not caught"; exit 1; }; \
	  echo "bad views and budget caught"
