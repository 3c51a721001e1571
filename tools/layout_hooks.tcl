# ==============================================================================
# layout_hooks.tcl    options of laypnr's own for the layout scripts
# ==============================================================================

# clock_tree_synthesis of laypnr bounds skew and slew at the registers.
proc tree_bounds {skew slew} {
  list -max_skew $skew -max_slew $slew
}
