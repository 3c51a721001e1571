# ==============================================================================
# 7_detail_place.tcl    repair, legalization and placement checks
# ==============================================================================

source flow/common.tcl
open_stage 6_scan_stitch

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
improve_placement
detailed_placement

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_placement -verbose
check_macros
global_connect
check_supply_pins
check_supply_grid
check_constraints

# The scan enable must reach its loads through a buffer tree.
set scan_enable_net   [[[ord::get_db_block] findBTerm scan_en] getNet]
set scan_enable_loads [llength [$scan_enable_net getITerms]]
if {$scan_enable_loads > 64} {
  utl::error FLW 70 "scan_en drives $scan_enable_loads pins without a buffer tree"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1     > $reports/7_setup.rpt
report_checks -path_delay max -group_path_count 100 -format end -sort_by_slack -digits 1  > $reports/7_endpoints.rpt
report_checks -path_delay min -group_path_count 5 -digits 1                               > $reports/7_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators                      > $reports/7_limits.rpt
report_tns -digits 1                                                                      > $reports/7_summary.rpt
report_wns -digits 1                                                                     >> $reports/7_summary.rpt
report_worst_slack -min -digits 1                                                        >> $reports/7_summary.rpt
report_design_area                                                                       >> $reports/7_summary.rpt

report_stage 7_detail_place
save_stage 7_detail_place
write_def $::env(FLOW_DIR)/$::env(DESIGN_TOP).placed.def
write_verilog -remove_cells $tap_master $::env(FLOW_DIR)/$::env(DESIGN_TOP).placed.v
