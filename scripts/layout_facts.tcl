# ==============================================================================
# layout_facts.tcl    outline, area figures and netlist of a layout
# ==============================================================================

set layout $::env(FACTS_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
  read_def $layout
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} { expr {$value / double($::dbu)} }

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# Fillers and decaps have no signal pin and are left out of the utilization,
# so that the layout before placement and the final one compare. Taps stay
# in, since the floorplan sizes the core for them.
source flow/settings.tcl

proc has_signal_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} { return 1 }
  }
  return 0
}

set cells      0
set slvt_cells 0
set macros     0
set used_area  0.0
set physical   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macros
    set used_area [expr {$used_area + $area}]
  } elseif {[has_signal_pin $master]} {
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt_cells }
    set used_area [expr {$used_area + $area}]
  } else {
    if {[$master getName] eq $tap_master} { set used_area [expr {$used_area + $area}] }
    if {[$master getName] ni $physical} { lappend physical [$master getName] }
  }
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set facts [open $::env(FACTS_JSON) w]
puts $facts "\{"
puts $facts [format {  "layout": "%s",} $layout]
puts $facts [format {  "die_um": [%.3f, %.3f, %.3f, %.3f],} \
  [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
puts $facts [format {  "core_um": [%.3f, %.3f, %.3f, %.3f],} \
  [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
puts $facts [format {  "cells": %d,} $cells]
puts $facts [format {  "slvt_cells": %d,} $slvt_cells]
puts $facts [format {  "macros": %d,} $macros]
puts $facts [format {  "used_area_um2": %.3f,} $used_area]
puts $facts [format {  "core_area_um2": %.3f} $core_area]
puts $facts "\}"
close $facts

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
if {[info exists ::env(FACTS_NETLIST)] && $::env(FACTS_NETLIST) ne ""} {
  write_verilog -remove_cells $physical $::env(FACTS_NETLIST)
}

puts [format {[facts] %s: %d cells, %.1f%% SLVT, utilization %.1f%%} $layout $cells \
  [expr {100.0 * $slvt_cells / max($cells, 1)}] [expr {100.0 * $used_area / $core_area}]]
