# ==============================================================================
# 10_rtl_eco.tcl    RTL change of release 3.1 on a released layout
# ==============================================================================

source flow/corners.tcl
set ::clock_tree_built 1
read_corner_libraries
read_db $::env(ECO_OLD_ODB)
read_constraints
set_clock_wires
set_routing_layers -signal $::signal_layers -clock $::clock_layers

set block   [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ------------------------------------------------------------------------------
# Version cells
# ------------------------------------------------------------------------------
# A bit whose value changes gets a tie cell of the other kind, of the name and
# at the place of the old one, so that every version bit keeps a cell of its
# own (specification, section 15.2).
set stream [open rtl/id_version.svh]
if {![regexp {`define\s+ECHO_ID_VERSION\s+8'h([0-9a-fA-F]{2})} [read $stream] -> hex]} {
  utl::error FLW 170 "rtl/id_version.svh gives no version"
}
close $stream
scan $hex %x version

global_route -start_incremental
set restrapped 0
for {set bit 0} {$bit < 8} {incr bit} {
  set value [expr {($version >> $bit) & 1}]
  set kind  [expr {$value ? "g_high" : "g_low"}]
  set old   [$block findInst [format {u_csr_port.u_id_version.g_bit\[%d\].%s.u_tie} $bit [expr {$value ? "g_low" : "g_high"}]]]
  if {$old eq "NULL"} continue

  set net ""
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  lassign [$old getLocation] x y
  set orient [$old getOrient]
  $old setDoNotTouch 0
  odb::dbInst_destroy $old

  set master [[ord::get_db] findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
  set tie    [odb::dbInst_create $block $master [format {u_csr_port.u_id_version.g_bit\[%d\].%s.u_tie} $bit $kind]]
  $tie setOrient $orient
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
  $tie setDoNotTouch 1
  odb::dbWire_destroy [$net getWire]
  incr restrapped
}
global_connect
global_route -end_incremental -verbose

# ------------------------------------------------------------------------------
# Netlist change
# ------------------------------------------------------------------------------
# The new netlist carries the layout's own scan links and spares, so only the
# changed function differs. Cells and wires that still serve stay in place.
set change [take_netlist $::env(ECO_NETLIST)]
puts [format {[stage] RTL ECO: %d version bits, %d cells removed, %d added, %d pins of kept cells moved, of %d} \
  $restrapped [dict get $change removed] [dict get $change added] [dict get $change moved] [dict get $change cells]]

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/10_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -verbose 1

set violations [drt::detailed_route_num_drvs]
puts "\[stage\] detailed route: $violations violations"
if {$violations > 0} { utl::error FLW 100 "detailed route left $violations violations, listed in $reports/10_route_drc.rpt" }

check_placement -verbose
global_connect
check_supply_pins
check_late_constraints

save_stage 10_detail_route
report_wire_length -summary -detailed_route > $reports/10_wire_length.rpt

read_extracted 10_detail_route
report_corners 10_detail_route
