# ==============================================================================
# sram_lead.tcl    SRAM clock arrival against the register mean
# ==============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib $::env(LEAD_LIBS) { read_liberty $lib }
read_def $::env(LEAD_DEF)
read_spef $::env(LEAD_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set_cmd_units -time ns

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
# Each arrival is taken midway between early and late, as sign-off takes the
# mean arrival of its clock report, so that the two can be compared. The
# derates of the constraints set the two apart.
set clock [lindex [get_clocks clk] 0]
set rise  [sta::time_sta_ui [lindex [$clock waveform] 0]]

proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2 - $::rise}
}

# Clock gates drive clock pins and are left out of the registers, as are the
# SRAMs, which are timed on their own.
set block [ord::get_db_block]
set registers {}
set srams {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
    lappend srams $pin
    continue
  }
  set gates 0
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $out]} { set gates 1 }
  }
  if {!$gates} { lappend registers $pin }
}
if {![llength $registers] || ![llength $srams]} {
  error "clk reaches [llength $registers] registers and [llength $srams] SRAMs"
}

set total 0.0
set first ""
set last  ""
foreach pin $registers {
  set time [arrival $pin]
  set total [expr {$total + $time}]
  if {$first eq "" || $time < $first} { set first $time }
  if {$last  eq "" || $time > $last}  { set last $time }
}
set mean [expr {$total / [llength $registers]}]

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
set out [open $::env(LEAD_TABLE) w]
puts $out "role\tname\tpins\tarrival_ns\tlead_ns"
puts $out [format "register_mean\t-\t%d\t%.6f\t-" [llength $registers] $mean]
puts $out [format "register_spread\t-\t%d\t%.6f\t-" [llength $registers] [expr {$last - $first}]]
foreach pin $srams {
  set time [arrival $pin]
  puts $out [format "sram\t%s\t1\t%.6f\t%.6f" [get_full_name $pin] $time [expr {$mean - $time}]]
}
close $out
puts [format "LEAD MEAN %.4f ns over %d registers, %d SRAMs" $mean [llength $registers] [llength $srams]]

# ------------------------------------------------------------------------------
# Hold into the SRAMs
# ------------------------------------------------------------------------------
# With LEAD_HOLD_TABLE set, the worst hold slack into each SRAM's inputs, over
# every input pin but the clock, in this session's corner. The timer takes the
# derates and uncertainty of the constraints, as sign-off does.
if {[info exists ::env(LEAD_HOLD_TABLE)] && $::env(LEAD_HOLD_TABLE) ne ""} {
  set out [open $::env(LEAD_HOLD_TABLE) w]
  puts $out "sram\tpins\thold_slack_ns\tendpoint"
  foreach clock_pin $srams {
    set cell [$clock_pin instance]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set inputs [lsearch -all -inline -not -exact $inputs $clock_pin]
    set paths [find_timing_paths -path_delay min -to $inputs -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] != 1} { error "no hold path into the inputs of [get_full_name $cell]" }
    set path [lindex $paths 0]
    puts $out [format "%s\t%d\t%.6f\t%s" [get_full_name $cell] [llength $inputs] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  close $out
  puts "LEAD HOLD [llength $srams] SRAMs written to $::env(LEAD_HOLD_TABLE)"
}
