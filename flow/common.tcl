# ==============================================================================
# common.tcl    procedures shared by the layout stages
# ==============================================================================

source flow/settings.tcl

# The base outline's floorplan settings, which a layout of another outline
# maps the frozen pins from.
set reference_floorplan [dict create outline $frozen_outline core_margin $core_margin macro_halo $macro_halo \
  ingest_channel $ingest_channel ingest_channel_share $ingest_channel_share \
  sort_channel $sort_channel sort_channel_share $sort_channel_share]

# A second outline differs from the base only in settings, which its own file
# gives on top of these (LAYOUT_SETTINGS).
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} { source $::env(LAYOUT_SETTINGS) }

# ------------------------------------------------------------------------------
# Tool hooks
# ------------------------------------------------------------------------------
# Options that only the team's router takes are added by a hook file that
# tools/tools.mk names. Without it the stock commands run with their defaults.
proc tree_bounds {skew slew} { return {} }
proc optimization_settings {} {}
proc setup_repair_options {} { return {} }

# A changed netlist taken into a routed layout, keeping every cell and wire that
# still serves. Stock OpenROAD has no such command, so the ECO stage of
# releases 3.1 and 4.1 needs the hook. The result gives the cells of the
# layout, those removed and added, and the pins of kept cells that moved.
proc take_netlist {netlist} {
  utl::error FLW 172 "no command takes a netlist into a routed layout without the router's hook file"
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} { source $::env(LAYOUT_HOOKS) }

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
  foreach lib $::env(LIB_FILES) { read_liberty $lib }
  set_dont_use $::env(DONT_USE_CELLS)
}

# A constraint that matches nothing only warns in the timer, so the warnings are
# caught here and stop the stage.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FUNC)
  set messages [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $messages warning]} {
    utl::error FLW 1 "constraints: $warning"
  }

  # Scan enable stays free in the layout, so that shift paths get hold repair.
  # No sign-off mode times a path from scan_en, since the functional mode holds
  # it at 0 and the shift mode at 1, so the layout does not time its setup
  # paths against clk either.
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]

  source $::env(PLATFORM_DIR)/setRC.tcl
  optimization_settings
}

proc open_stage {name} {
  read_libraries
  read_db $::env(FLOW_DIR)/$name.odb
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {name} {
  write_db $::env(FLOW_DIR)/$name.odb
}

# Every endpoint must be timed, so any finding of check_setup stops the stage.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set findings [string trim [utl::teeStringEnd]]
  if {$findings ne ""} { utl::error FLW 2 "check_setup:\n$findings" }
}

proc report_stage {name} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set used 0.0
  set cells 0
  set fast_cells 0
  set placed_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock] || [$master getName] eq $::tap_master} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr fast_cells }
    if {[$inst isPlaced]} { incr placed_cells }
  }

  # Wires are estimated once the cells have places.
  if {$placed_cells == $cells} { estimate_parasitics -placement }
  puts [format {[stage] %-15s cells %6d  SLVT %4.1f%%  utilization %5.1f%%  setup WNS %7.1f ps  TNS %9.1f ps} \
    $name $cells [expr {100.0 * $fast_cells / $cells}] [expr {100.0 * $used / ([$core dx] * double([$core dy]))}] \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]
}

# A macro must lie inside the core, on the manufacturing grid, and clear of the
# other macros by two halos.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set halo  [expr {int(round($::macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron]))}]
  set core  [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} { utl::error FLW 20 "macro $name is not placed" }
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} { utl::error FLW 21 "macro $name is off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 22 "macro $name lies outside the core"
    }
    foreach {other x1 y1 x2 y2} $macros {
      if {[$box xMin] < $x2 + 2 * $halo && [$box xMax] + 2 * $halo > $x1 &&
          [$box yMin] < $y2 + 2 * $halo && [$box yMax] + 2 * $halo > $y1} {
        utl::error FLW 23 "macros $name and $other are closer than two halos"
      }
    }
    lappend macros $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Every supply pin must be on its net.
proc check_supply_pins {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::error FLW 30 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}

# Every supply net must be one grid that reaches every legal cell. The grid
# check only warns of a part cut off from the pins, so its report is read here.
proc check_supply_grid {} {
  foreach net {VDD VSS} {
    utl::teeStringBegin
    check_power_grid -net $net
    set report [utl::teeStringEnd]
    if {[regexp {\[(WARNING|ERROR) PSM-[0-9]+\][^\n]*} $report finding]} {
      utl::error FLW 31 "supply net $net: $finding"
    }
  }
}

# The clock port of a register: its clock pin is traced back through buffers,
# inverters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 60 "no clock port found for [[$iterm getInst] getName]"
}
