# ==============================================================================
# corners.tcl    slow and fast sessions for the stages after placement
# ==============================================================================

source flow/common.tcl

# The SRAM views are typical only, so the same file stands in both corners.
proc read_corner_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
  define_corners slow fast
  foreach lib $::env(LIB_FILES)      { read_liberty -corner slow $lib }
  foreach lib $::env(LIB_FILES_FAST) { read_liberty -corner fast $lib }
  set_dont_use $::env(DONT_USE_CELLS)
}

# Clock wires run on M4 to M7, so they are estimated as M5, not at the
# platform's value, which is that of the lowest layers.
proc set_clock_wires {} {
  set_wire_rc -clock -layer $::clock_estimate_layer
}

# Port budgets count from the mean clock arrival once the tree stands, so every
# stage from the tree on reads the constraints with the tree marked built.
proc open_corners {name} {
  set ::clock_tree_built 1
  read_corner_libraries
  read_db $::env(FLOW_DIR)/$name.odb
  read_constraints
  set_clock_wires
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# The timer sees extracted wires only once their SPEF is read back. The kit has
# one set of RC rules, so the same SPEF stands in both corners.
proc read_extracted {name} {
  set spef $::env(FLOW_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} { read_spef -corner $corner $spef }
}

# Once an input delay has a reference pin, the router's timer lists an input
# port that has no load as an unconstrained endpoint. Those names alone are left
# out, and any other finding of check_setup stops the stage.
proc check_late_constraints {} {
  set loadless {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
      lappend loadless [$bterm getName]
    }
  }

  utl::teeStringBegin
  check_setup -verbose
  set report [string trim [utl::teeStringEnd]]

  set findings {}
  set group {}
  set entries 0
  foreach line [concat [split $report \n] [list "Warning: end"]] {
    if {[string match "Warning:*" $line] || [string match "Error:*" $line]} {
      if {$group ne "" && ($entries == 0 || [llength $group] > 1)} { lappend findings {*}$group }
      set group [list $line]
      set entries 0
    } elseif {[string trim $line] ne ""} {
      incr entries
      if {[string trim $line] ni $loadless} { lappend group $line }
    }
  }
  if {[llength $findings]} { utl::error FLW 2 "check_setup:\n[join $findings \n]" }
  if {[llength $loadless]} { puts "\[stage\] inputs without load, left out of check_setup: [llength $loadless]" }
}

# The scan enable must reach its loads through a buffer tree.
proc check_scan_enable_tree {} {
  set net   [[[ord::get_db_block] findBTerm scan_en] getNet]
  set loads [llength [$net getITerms]]
  if {$loads > $::scan_enable_fanout} {
    utl::error FLW 70 "scan_en drives $loads pins without a buffer tree"
  }
}

# A clock port may drive clock buffers and nothing else, so that every register
# is reached through the tree.
proc check_clock_ports {} {
  foreach port {clk cfg_clk} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        utl::error FLW 80 "$port drives [[$iterm getInst] getName] with no tree between"
      }
    }
  }
}

# Timing at both corners, and the size of the layout. Cells are counted as
# sign-off counts them, without fill and taps.
proc report_corners {name} {
  set reports $::env(FLOW_DIR)/reports
  file mkdir $reports
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${name}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators                  > $reports/${name}_limits.rpt
  report_clock_skew -digits 1                                                           > $reports/${name}_skew.rpt
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set slacks {}
    foreach side {max min} {
      lappend slacks [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                     [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts [format {[stage] %-15s %-4s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps} \
      $name $corner {*}$slacks]
  }

  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set used 0.0
  set cells 0
  set fast_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr fast_cells }
  }
  puts [format {[stage] %-15s cells %6d  SLVT %4.1f%%  utilization %5.1f%%} \
    $name $cells [expr {100.0 * $fast_cells / $cells}] [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]]
}
