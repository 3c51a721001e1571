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
# Hold on extracted wires
# ------------------------------------------------------------------------------
# The estimates of global route read some long wires into the SRAMs short, so
# hold is judged again on extracted wires. Ends that miss it are padded, and the
# nets that this touches are routed again.
proc worst_hold {} {
  set worst {}
  foreach corner {slow fast} {
    lappend worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
  }
  tcl::mathfunc::min {*}$worst
}

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set hold_before [worst_hold]
puts [format {[stage] hold on extracted wires %.1f ps} $hold_before]
if {$hold_before < $routed_hold_margin} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $routed_hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/10_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -verbose 1
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  puts [format {[stage] hold on extracted wires after repair %.1f ps} [worst_hold]]
}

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
report_corners 10_detail_route
