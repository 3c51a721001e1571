# ==============================================================================
# power_run.tcl    power of every instance on a workload's activity
# ==============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_def $::env(POWER_DEF)

read_spef $::env(POWER_SPEF)

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------
# The activity file sets one array entry a pin, keyed by the pin's name with
# dots, then applies them. Only the entries are taken here, so that they can
# be applied with the router's own command, in transitions per ns.
namespace eval ::so {}
set stream [open $::env(POWER_ACTIVITY)]
while {[gets $stream line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} { eval $line }
}
close $stream
puts "ACTIVITY ENTRIES [array size ::so::activity]"

# In the clock run every net off the clock network is held still at its own
# duty, so that a register's internal power is that of its clock pin alone.
set kept {}
if {[info exists ::env(POWER_CLOCK_NETS)] && $::env(POWER_CLOCK_NETS) ne ""} {
  set stream [open $::env(POWER_CLOCK_NETS)]
  foreach name [split [string trim [read $stream]] \n] { dict set kept $name 1 }
  close $stream
  puts "CLOCK NETS KEPT [dict size $kept]"
}

proc dotted {object} { string map {\\ {} / .} [get_full_name $object] }

proc still {net} {
  if {[dict size $::kept] == 0} { return 0 }
  if {$net eq "NULL" || $net eq ""} { return 1 }
  expr {![dict exists $::kept [string map {\\ {} / .} [get_full_name $net]]]}
}

set annotated 0
set missing {}
foreach port [get_ports *] {
  set name [dotted $port]
  if {![info exists ::so::activity($name)]} continue
  lassign $::so::activity($name) density duty
  if {[still [get_nets -quiet $name]]} { set density 0 }
  set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}

foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    set net [$pin net]
    if {$net eq "NULL"} continue
    set name [dotted $pin]
    if {![info exists ::so::activity($name)]} {
      lappend missing $name
      continue
    }
    lassign $::so::activity($name) density duty
    if {[still $net]} { set density 0 }
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
puts "PINS ANNOTATED $annotated"
if {[llength $missing]} {
  puts "Error: [llength $missing] connected pins have no activity, first [lindex $missing 0]"
  exit 1
}

# ------------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------------
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst $scene]] \t]
}
close $table
puts "POWER TABLE WRITTEN"
