# ==============================================================================
# 8_cts.tcl    clock trees, then repair at the slow and fast corners
# ==============================================================================

source flow/corners.tcl

set ::clock_tree_built 0
read_corner_libraries
read_db $::env(FLOW_DIR)/7_detail_place.odb
read_constraints
set_clock_wires
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
file mkdir $::env(FLOW_DIR)/reports

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Every port that switches must meet a buffer, and placement left the ports on
# their loads, so the buffers go in here, ahead of the tree.
buffer_ports -inputs -outputs
detailed_placement

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder would give the SRAMs a tree of their own that arrives well
# before the registers. Their clock pins are taken off and hung on the register
# tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
clock_tree_synthesis -max_skew $clock_max_skew

# ------------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ------------------------------------------------------------------------------
# A leaf may serve an SRAM only if it is reached from the clock port through
# buffers alone, so that no clock gate and no inversion lies on the way.
proc buffered_from_port {net port} {
  while {1} {
    foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq $port}] }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc leaf_nets {port} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves [$net getName]]} continue
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [buffered_from_port $net $port]} {
        dict set leaves [$net getName] [list $net [$pin getInst]]
      }
    }
  }
  return $leaves
}

# Each SRAM takes the leaf whose registers lie nearest its clock pin. A long
# wire on the leaf itself would slow the edges at those registers, so the SRAM
# gets a buffer of its own beside the leaf's buffer, fed from the same net.
set leaves [leaf_nets clk]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {name port_net} $sram_clocks {
  if {$port_net ne "clk"} { utl::error FLW 81 "SRAM $name was clocked from $port_net, not from clk" }
  set pin [[$block findInst $name] findITerm clk]
  set box [$pin getBBox]
  set best ""
  set best_distance 0
  dict for {leaf entry} $leaves {
    lassign $entry net driver
    foreach other [$net getITerms] {
      set distance [expr {abs([[$other getBBox] xCenter] - [$box xCenter]) + abs([[$other getBBox] yCenter] - [$box yCenter])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { utl::error FLW 82 "no leaf of the clk tree for SRAM $name" }

  $pin connect [[$best findITerm A] getNet]
  lassign [$best getLocation] x y
  insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [get_pins $name/clk] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name sram_clock_buffer -net_name sram_clock
  puts [format {[stage] SRAM %s beside %s, %.1f um from its nearest register} $name [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Port budgets from the tree
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints
set_clock_wires

# ------------------------------------------------------------------------------
# Repair at both corners
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_placement -verbose
check_macros
global_connect
check_supply_pins
check_late_constraints
check_scan_enable_tree
check_clock_ports

report_cts -out_file $::env(FLOW_DIR)/reports/8_cts.rpt
report_corners 8_cts
save_stage 8_cts
