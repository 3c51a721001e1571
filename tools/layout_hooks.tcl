# ==============================================================================
# layout_hooks.tcl    options of laypnr's own for the layout scripts
# ==============================================================================

# clock_tree_synthesis of laypnr bounds skew and slew at the registers.
proc tree_bounds {skew slew} {
  list -max_skew $skew -max_slew $slew
}

# Repair effort and the price of speed. The core has room to spare, so area
# is cheap against period, and ends within reach are closed even where a few
# cannot be.
proc optimization_settings {} {
  set_effort $::env(PNR_EFFORT)
  set_opt_config -area_per_period $::env(PNR_AREA_PER_PERIOD) -close_reachable 1
}

# Setup repair before routing changes only the cells of failing paths. Left to
# itself it resizes and rebuilds cones all over the block, which in the gated
# layouts of release 3.0 added about 3,000 cells.
proc setup_repair_options {} {
  return -few_cells
}

# update_layout has the routed layout take on the new netlist: kept cells stay
# in place, new ones are placed and repaired, and their nets globally routed.
# Its count of cells is read from message ECO-0023.
proc take_netlist {netlist} {
  utl::teeStringBegin
  update_layout $netlist
  set report [utl::teeStringEnd]
  if {![regexp {Of (\d+) cells (\d+) go and (\d+) come; (\d+) pins} $report -> cells removed added moved]} {
    utl::error FLW 171 "update_layout printed no count of cells (ECO-0023)"
  }
  dict create cells $cells removed $removed added $added moved $moved
}
