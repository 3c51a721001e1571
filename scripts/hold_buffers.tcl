# ==============================================================================
# hold_buffers.tcl    hold buffers of a stage, by the pins they serve
# ==============================================================================
# make run-script SCRIPT=scripts/hold_buffers.tcl REPORT_STAGE=10_detail_route

set stage 10_detail_route
if {[info exists ::env(REPORT_STAGE)]} { set stage $::env(REPORT_STAGE) }

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_db $::env(FLOW_DIR)/$stage.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Hold repair names each of its buffers hold and a number.
proc hold_buffer {inst} { string match hold* [$inst getName] }

# The pins at the far end of a hold buffer's chain, past any further ones.
proc chain_ends {inst} {
  set ends {}
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set next [$load getInst]
      if {[hold_buffer $next]} {
        lappend ends {*}[chain_ends $next]
      } else {
        lappend ends [list [[$next getMaster] getName] [[$load getMTerm] getName] [$next getName]]
      }
    }
    foreach bterm [$net getBTerms] { lappend ends [list PORT [$bterm getName] ""] }
  }
  return $ends
}

# Whether the chain starts at an input port, past its port buffer.
proc from_port {inst} {
  while {[hold_buffer $inst]} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} { return 0 }
    set inst $driver
  }
  set input [$inst findITerm A]
  expr {$input ne "NULL" && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]] > 0}
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
# A buffer counts as a scan link when its chain ends on scan inputs alone, as an
# SRAM input when it reaches a macro pin, and otherwise as functional, split by
# whether its chain starts at an input port or at a register.
set classes {scan sram port functional}
foreach class $classes {
  dict set count $class 0
  dict set area  $class 0.0
}
set masters {}
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} continue
  set master [$inst getMaster]
  set ends [chain_ends $inst]
  set pins [lsort -unique [lmap end $ends { lindex $end 1 }]]
  if {[llength [lsearch -all -inline -glob [lmap end $ends { lindex $end 0 }] fakeram*]]} {
    set class sram
  } elseif {[llength $ends] && $pins eq "SI"} {
    set class scan
  } elseif {[from_port $inst]} {
    set class port
  } else {
    set class functional
  }
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  dict incr masters [$master getName]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set total 0
set total_area 0.0
foreach class $classes {
  incr total [dict get $count $class]
  set total_area [expr {$total_area + [dict get $area $class]}]
}
set labels {scan {scan links} sram {SRAM inputs} port {from ports} functional {functional}}
puts [format {[hold] %-15s %-12s %6s %9s} $stage class buffers {area um2}]
foreach class $classes {
  puts [format {[hold] %-15s %-12s %6d %9.1f} $stage [dict get $labels $class] [dict get $count $class] [dict get $area $class]]
}
puts [format {[hold] %-15s %-12s %6d %9.1f  of %d cells, %.1f um2 (%.1f%%, %.1f%% of area)} $stage total $total $total_area \
  $cells $cell_area [expr {100.0 * $total / $cells}] [expr {100.0 * $total_area / $cell_area}]]
dict for {name number} $masters {
  puts [format {[hold] %-15s cell %-24s %6d} $stage $name $number]
}
