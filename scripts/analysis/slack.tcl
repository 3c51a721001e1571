# ==============================================================================
# slack.tcl    worst setup slack through every cell
# ==============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib $::env(SLACK_LIBS) { read_liberty $lib }
read_def $::env(SLACK_DEF)
read_spef $::env(SLACK_SPEF)

# The port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_cmd_units -time ns

# ------------------------------------------------------------------------------
# Design figures
# ------------------------------------------------------------------------------
puts [format "SLACK WNS %.4f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# The slack at an output pin is that of the worst path through the cell.
set out [open $::env(SLACK_TABLE) w]
puts $out "instance\tmaster\tslack_ns"
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} continue
  set slack ""
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {![string is double -strict $value]} continue
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  if {$slack eq ""} { set slack - }
  puts $out [join [list [string map {\\ {}} [get_full_name $inst]] $master $slack] \t]
}
close $out
puts "SLACK TABLE WRITTEN"
