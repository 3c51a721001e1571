# ==============================================================================
# 13_eco1.tcl    functional ECO on the released routed block
# ==============================================================================

source flow/corners.tcl

set ::clock_tree_built 1
read_corner_libraries
read_db $::env(ECO_BASE_ODB)
read_constraints
set_clock_wires
set_routing_layers -signal $signal_layers -clock $clock_layers

set block   [ord::get_db_block]
set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
lassign [split $signal_layers -] bottom_layer top_layer

# ------------------------------------------------------------------------------
# The released layout
# ------------------------------------------------------------------------------
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set members [lmap pin [$net getITerms] { list [[$pin getInst] getName] [[$pin getMTerm] getName] }]
    foreach bterm [$net getBTerms] { lappend members [list PIN [$bterm getName]] }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

set start_states [cell_states]
set start_pins   [net_pins]

remove_fillers
global_route -start_incremental

# Registers by the name that synthesis gave them, without the escapes of the
# database and the suffix that follows their RTL coding.
proc register_base {name} { regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {} }

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    dict set registers [register_base [$inst getName]] $inst
  }
}

# ------------------------------------------------------------------------------
# Edit commands
# ------------------------------------------------------------------------------
proc eco_error {message} { utl::error FLW 130 "ECO edit: $message" }

proc eco_find_register {base} {
  if {![dict exists $::registers $base]} { eco_error "no register $base in the layout" }
  return [dict get $::registers $base]
}

proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { eco_error "[$inst getName] has no pin $pin" }
  return $iterm
}

proc eco_pin_net {iterm} {
  if {[$iterm getNet] eq "NULL"} {
    set name "eco1_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    $iterm connect [odb::dbNet_create $::block $name]
  }
  return [$iterm getNet]
}

proc eco_register_net {base pin} { eco_pin_net [eco_pin [eco_find_register $base] $pin] }

proc eco_instance_net {name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { eco_error "no instance $name" }
  eco_pin_net [eco_pin $inst $pin]
}

# An input port meets logic only through its port buffer, so new logic takes
# the buffer's output.
proc eco_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { eco_error "port $name has no net" }
  set loads [lsearch -all -inline -not [[$bterm getNet] getITerms] {}]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    foreach out [[[lindex $loads 0] getInst] getITerms] {
      if {[$out isOutputSignal]} { return [eco_pin_net $out] }
    }
  }
  eco_error "port $name does not drive one buffer alone"
}

proc eco_cell {name master} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { eco_error "no cell $master" }
  if {[$::block findInst $name] ne "NULL"} { eco_error "cell $name exists already" }
  lappend ::eco_cells [odb::dbInst_create $::block $cell $name]
}

proc eco_net {name} { odb::dbNet_create $::block $name }

proc eco_connect {name pin net} { [eco_pin [$::block findInst $name] $pin] connect $net }

# An end point leaves its old net, which is kept for the sweep.
proc eco_move {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::eco_old_nets $old
  }
  $iterm connect $net
}

proc eco_move_register {base pin net} { eco_move [eco_pin [eco_find_register $base] $pin] $net }
proc eco_move_pin {name pin net} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { eco_error "no instance $name" }
  eco_move [eco_pin $inst $pin] $net
}

# A new register takes the scan twin of its master, the clock and scan enable
# of its neighbour in the layout, and a place in that neighbour's chain.
proc eco_register {name master sibling_base} {
  set twin [dict get $::scan_twins [regsub {_ASAP7_75t_[A-Z]+$} $master {}]]
  set cell [[ord::get_db] findMaster [regsub {^[A-Za-z0-9]+_} $master "${twin}_"]]
  if {$cell eq "NULL"} { eco_error "no scan twin for $master" }
  set sibling [eco_find_register $sibling_base]
  set inst [odb::dbInst_create $::block $cell $name]
  lappend ::eco_cells $inst
  lappend ::eco_registers [list $inst $sibling]
  dict set ::registers [register_base $name] $inst
  [eco_pin $inst CLK] connect [[eco_pin $sibling CLK] getNet]
  [eco_pin $inst SE] connect [[eco_pin $sibling SE] getNet]
  eco_stitch_after $sibling $inst
}

# The load on a flop's output that leads down its scan chain: the next flop's
# scan input or a scan output port, directly or through buffers.
proc eco_scan_link {net depth} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return $bterm }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin    [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$pin eq "SI"} { return $iterm }
    if {$depth > 0 && [regexp {^(BUF|HB|INV)} $master]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [eco_scan_link [$out getNet] [expr {$depth - 1}]] ne ""} {
          return $iterm
        }
      }
    }
  }
  return ""
}

proc eco_stitch_after {flop inst} {
  set out  [eco_pin $flop QN]
  set link [eco_scan_link [$out getNet] 8]
  if {$link eq ""} { eco_error "[$flop getName] leads to no scan chain" }
  set net [odb::dbNet_create $::block "eco1_scan_[$inst getName]"]
  $link disconnect
  $link connect $net
  [eco_pin $inst QN] connect $net
  [eco_pin $inst SI] connect [$out getNet]
}

set eco_removed_registers {}
proc eco_removed_register {names} {
  foreach name $names {
    if {[dict exists $::registers $name]} {
      lappend ::eco_removed_registers [dict get $::registers $name]
      return
    }
  }
  eco_error "no register of [join $names {, }] in the layout"
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
set eco_cells     {}
set eco_registers {}
set eco_old_nets  {}
source $::env(ECO_EDITS)
global_connect

# ------------------------------------------------------------------------------
# Dead cells
# ------------------------------------------------------------------------------
# The old cones are swept from the nets that the end points left: a cell goes
# once no output of it has a load or a port, and its inputs are looked at next.
proc net_is_dead {net} {
  if {[llength [$net getBTerms]] > 0} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 0 }
  }
  return 1
}

proc cell_is_dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![net_is_dead [$iterm getNet]]} { return 0 }
  }
  return 1
}

proc sweep {nets} {
  set removed {}
  set gone {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $gone $net] || ![net_is_dead $net]} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || ![cell_is_dead $inst]} continue
        if {[regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} continue
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        break
      }
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict set gone $net 1
        odb::dbNet_destroy $net
      }
    }
    set nets [lsort -unique $next]
  }
  return $removed
}

set swept [sweep [lsort -unique $eco_old_nets]]

# A register that the RTL lost is cut out of its scan chain once nothing
# else reads it, and its own cone is swept too.
foreach flop $eco_removed_registers {
  set data [eco_pin $flop D]
  if {[$data getNet] ne "NULL"} {
    set data_net [$data getNet]
    $data disconnect
    lappend swept {*}[sweep [list $data_net]]
  }
  set out  [eco_pin $flop QN]
  set link [eco_scan_link [$out getNet] 8]
  foreach iterm [[$out getNet] getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $link} {
      eco_error "[$flop getName] is still read by [[$iterm getInst] getName]"
    }
  }
  set scan_in [[eco_pin $flop SI] getNet]
  set inputs  [lmap iterm [$flop getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"} }]
  if {$link ne ""} {
    $link disconnect
    $link connect $scan_in
  }
  lappend swept [$flop getName]
  set old_out [$out getNet]
  odb::dbInst_destroy $flop
  if {[llength [$old_out getITerms]] == 0} { odb::dbNet_destroy $old_out }
  lappend swept {*}[sweep [lsearch -all -inline -not $inputs NULL]]
}
puts "\[stage\] ECO sweep: [llength $swept] cells of the old cones removed"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# New cells start at the mean place of the placed cells they connect to, new
# registers beside their neighbour, then only they are legalized.
foreach pair $eco_registers {
  lassign $pair inst sibling
  $inst setLocation {*}[$sibling getLocation]
  $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $eco_cells {
    if {[$inst isPlaced]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced]} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} continue
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $eco_cells {
  if {![$inst isPlaced]} { eco_error "[$inst getName] connects to no placed cell" }
}

proc legalize_new_cells {} {
  set movable {}
  foreach inst $::eco_cells { dict set movable $inst 1 }
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $movable $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
}
legalize_new_cells

# No cell of the released layout may move or change its orientation.
proc check_start_cells {states} {
  set moved {}
  dict for {name state} $states {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} continue
    if {[lrange $state 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} { lappend moved $name }
  }
  if {[llength $moved]} {
    utl::error FLW 131 "ECO moved [llength $moved] cells of the released layout: [lrange $moved 0 9]"
  }
}
if {[info exists ::env(ECO_CHECK_EDIT)]} { source $::env(ECO_CHECK_EDIT) }
check_start_cells $start_states

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
# A net whose pins changed, or that reaches a new or changed cell, loses its
# wires, and the router lays it again.
proc touched_nets {states pins} {
  set touched {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[dict exists $states $name] && [dict get $states $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  dict for {name members} [net_pins] {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $members} {
      dict set touched $name [$::block findNet $name]
    }
  }
  return $touched
}

proc reroute {touched report} {
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $report \
    -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
    -droute_end_iter $::route_iterations -verbose 1
  set drvs [drt::detailed_route_num_drvs]
  puts "\[stage\] ECO route: $drvs violations"
  if {$drvs > 0} { utl::error FLW 132 "ECO route left $drvs violations, listed in $report" }
}

set touched [touched_nets $start_states $start_pins]
set rerouted [dict keys $touched]
reroute $touched $reports/13_eco1_route_drc.rpt

# ------------------------------------------------------------------------------
# Repair on extracted wires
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

# The released layout kept at least 41 ps of setup slack on these extracted
# wires, so every path under the margin below was made worse by the change,
# and the repair touches only those. Cells of the released layout keep their
# sizes, so that none has to move.
set eco_setup_margin 30
proc hold_start_cells {flag} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_states [$inst getName]]} { $inst setDoNotTouch $flag }
  }
}

for {set round 1} {$round <= 3} {incr round} {
  read_extracted 13_eco1_round$round
  set counts [violations]
  report_violations "round $round" $counts
  lassign $counts setup_slow hold_slow setup_fast hold_fast slews caps fanouts
  set setup_worst [expr {min($setup_slow, $setup_fast)}]
  set hold_worst  [expr {min($hold_slow, $hold_fast)}]
  if {$slews + $caps + $fanouts == 0 && $setup_worst >= $eco_setup_margin && $hold_worst >= $routed_hold_margin} break

  set before_states [cell_states]
  set before_pins   [net_pins]
  remove_fillers
  global_route -start_incremental
  set count_before [llength [$block getInsts]]
  hold_start_cells 1
  if {$slews + $caps + $fanouts > 0} { repair_design }
  if {$setup_worst < $eco_setup_margin} { repair_timing -setup -setup_margin $eco_setup_margin }
  hold_start_cells 0
  if {$hold_worst < $routed_hold_margin} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $routed_hold_margin
    set_dont_use $hold_cells
  }
  foreach inst [$block getInsts] {
    if {![dict exists $before_states [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend eco_cells $inst
    }
  }
  legalize_new_cells
  check_start_cells $start_states
  set touched [touched_nets $before_states $before_pins]
  lappend rerouted {*}[dict keys $touched]
  reroute $touched $reports/13_eco1_repair${round}_drc.rpt
}
read_extracted 13_eco1_final
report_violations final [violations]

# ------------------------------------------------------------------------------
# What changed
# ------------------------------------------------------------------------------
set end_states [cell_states]
set added   {}
set removed {}
set resized {}
set moved   {}
dict for {name state} $end_states {
  if {![dict exists $start_states $name]} {
    lappend added $name
  } elseif {[lindex [dict get $start_states $name] 0] ne [lindex $state 0]} {
    lappend resized $name
  } elseif {[dict get $start_states $name] ne $state} {
    lappend moved $name
  }
}
dict for {name state} $start_states {
  if {![dict exists $end_states $name]} { lappend removed $name }
}
set rerouted [lsort -unique $rerouted]
puts [format {[stage] ECO cells added %d, removed %d, resized %d, moved %d; nets rerouted %d} \
  [llength $added] [llength $removed] [llength $resized] [llength $moved] [llength $rerouted]]

set stream [open $reports/13_eco1_changes.txt w]
foreach {label names} [list added $added removed $removed resized $resized moved $moved] {
  foreach name [lsort $names] { puts $stream "$label $name" }
}
foreach pair $eco_registers { puts $stream "register [[lindex $pair 0] getName]" }
close $stream

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_placement -verbose
global_connect
check_supply_pins
check_late_constraints

save_stage 13_eco1
report_corners 13_eco1
