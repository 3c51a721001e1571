# ==============================================================================
# 11_eco.tcl    last repairs on extracted wires of the routed block
# ==============================================================================

source flow/corners.tcl
open_corners 10_detail_route

set block   [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
lassign [split $signal_layers -] bottom_layer top_layer

# ------------------------------------------------------------------------------
# Misses on extracted wires at both corners
# ------------------------------------------------------------------------------
proc violations {} {
  set counts {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend counts [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
                   [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
  lappend counts [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                 [sta::max_fanout_violation_count]
  return $counts
}

proc report_violations {when counts} {
  puts [format {[stage] %-6s setup WNS slow %6.1f fast %6.1f ps  hold WNS slow %6.1f fast %6.1f ps  slew %d  cap %d  fanout %d} \
    $when [lindex $counts 0] [lindex $counts 2] [lindex $counts 1] [lindex $counts 3] \
    [lindex $counts 4] [lindex $counts 5] [lindex $counts 6]]
}

read_extracted 11_eco_before
set before [violations]
report_violations before $before

# ------------------------------------------------------------------------------
# Cells before the repair
# ------------------------------------------------------------------------------
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap pin [$net getITerms] { list [[$pin getInst] getName] [[$pin getMTerm] getName] }]]
  }
  return $pins
}

set states_before [cell_states]
set pins_before   [net_pins]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Only what misses a bound is touched. Hold is repaired up to its own margin
# after routing (see settings.tcl).
lassign $before setup_slow hold_slow setup_fast hold_fast slews caps fanouts
set setup_worst [expr {min($setup_slow, $setup_fast)}]
set hold_worst  [expr {min($hold_slow, $hold_fast)}]
set needed [expr {$slews + $caps + $fanouts > 0 || $setup_worst < $routed_setup_margin || $hold_worst < $routed_hold_margin}]

if {$needed} {
  remove_fillers
  global_route -start_incremental
  if {$slews + $caps + $fanouts > 0} { repair_design }
  if {$setup_worst < $routed_setup_margin} { repair_timing -setup -setup_margin $routed_setup_margin }
  if {$hold_worst < $routed_hold_margin} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $routed_hold_margin -setup_margin $routed_setup_margin
    set_dont_use $hold_cells
  }
  detailed_placement
}

# ------------------------------------------------------------------------------
# What changed
# ------------------------------------------------------------------------------
# A net whose cells were added, resized or moved, or whose pins changed, loses
# its wires, so that the router lays it again.
set states_after [cell_states]
set added   0
set resized 0
set moved   0
set removed 0
set touched {}
dict for {name state} $states_after {
  if {![dict exists $states_before $name]} {
    incr added
  } elseif {[lindex [dict get $states_before $name] 0] ne [lindex $state 0]} {
    incr resized
  } elseif {[dict get $states_before $name] ne $state} {
    incr moved
  } else {
    continue
  }
  foreach pin [[$block findInst $name] getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name state} $states_before {
  if {![dict exists $states_after $name]} { incr removed }
}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts [format {[stage] ECO cells added %d, resized %d, moved %d, removed %d; nets rerouted %d} \
  $added $resized $moved $removed [dict size $touched]]

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------
# The router keeps every wire it does not have to change, so this lays the
# nets whose wires were taken off.
if {$needed} {
  global_route -end_incremental
  detailed_route -output_drc $reports/11_eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -verbose 1
  set drvs [drt::detailed_route_num_drvs]
  puts "\[stage\] ECO route: $drvs violations"
  if {$drvs > 0} { utl::error FLW 120 "ECO route left $drvs violations, listed in $reports/11_eco_drc.rpt" }

  read_extracted 11_eco_after
  report_violations after [violations]
} else {
  puts "\[stage\] ECO: nothing misses a bound, the routed block is kept as it is"
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_placement -verbose
global_connect
check_supply_pins
check_late_constraints

save_stage 11_eco
report_corners 11_eco
