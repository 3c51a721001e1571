# ==============================================================================
# 10_detail_route.tcl    detailed route on the global guides
# ==============================================================================

source flow/corners.tcl
open_corners 9_global_route

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/10_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -verbose 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
set violations [drt::detailed_route_num_drvs]
puts "\[stage\] detailed route: $violations violations"
if {$violations > 0} { utl::error FLW 100 "detailed route left $violations violations, listed in $reports/10_route_drc.rpt" }

check_placement -verbose
global_connect
check_supply_pins
check_late_constraints

save_stage 10_detail_route
report_wire_length -summary -detailed_route > $reports/10_wire_length.rpt

# The stage's figures are read on extracted wires, as the ECO stage reads them.
read_extracted 10_detail_route
report_corners 10_detail_route
