# ==============================================================================
# 14_eco1_finish.tcl    fill, final checks and views after the ECO
# ==============================================================================

source flow/corners.tcl
open_corners 13_eco1

set reports $::env(FLOW_DIR)/reports
file mkdir $reports
set final $::env(FLOW_DIR)/$::env(DESIGN_TOP).final

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Every row is filled, so that the wells run on from tap to tap. Decap cells
# are left out, since they are placed after routing and carry first metal.
filler_placement $fill_cells
global_connect

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_placement -verbose
check_macros
check_supply_pins
check_supply_grid
check_late_constraints
check_scan_enable_tree
check_clock_ports

drt::check_drc -output_file $reports/14_drc.rpt
set markers 0
if {[file exists $reports/14_drc.rpt]} {
  set stream [open $reports/14_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
puts "\[stage\] design rule check: $markers markers"
if {$markers > 0} { utl::error FLW 110 "$markers design rule markers, listed in $reports/14_drc.rpt" }

set antennas [check_antennas -report_file $reports/14_antenna.rpt]
puts "\[stage\] antenna check: $antennas violations"
if {$antennas > 0} { utl::error FLW 111 "$antennas antenna violations, listed in $reports/14_antenna.rpt" }

# ------------------------------------------------------------------------------
# Final database, DEF and netlist
# ------------------------------------------------------------------------------
# Extraction drops the router's patches, so these are written first.
save_stage 14_eco1_finish
write_def $final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $final.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------
# The timer sees the extracted wires only once the SPEF is read back.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef
report_wire_length -summary -detailed_route > $reports/14_wire_length.rpt
report_power -corner slow                   > $reports/14_power.rpt
report_corners 14_eco1_finish
