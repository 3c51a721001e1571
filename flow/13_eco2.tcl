# ==============================================================================
# 13_eco2.tcl    metal-only fix of H1 to H3 with spare cells
# ==============================================================================

source flow/corners.tcl
source flow/spares.tcl

set ::clock_tree_built 1
read_corner_libraries
read_db $::env(ECO_BASE_ODB)
read_constraints
set_clock_wires
set_routing_layers -signal $::signal_layers -clock $::clock_layers

set block   [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
set final   $::env(FLOW_DIR)/$::env(DESIGN_TOP).final
file mkdir $reports
lassign [split $signal_layers -] bottom_layer top_layer

# ------------------------------------------------------------------------------
# New logic
# ------------------------------------------------------------------------------
# Each fix is a few gates, written for the spare kinds of a group. A gate's
# inputs name their sources:
#   pin REGISTER PIN     the net on a register's pin (registers keep their RTL
#                        names, with the kind that synthesis appends)
#   net NAME MASTER      a net of the 2.0 netlist, whose driver must be MASTER
#   gate LABEL           the output of an earlier gate of the same fix
#   low, high            the group's tie nets
# Then the end point is moved to the last gate's output: a register's D pin,
# or for an output port the input of the buffer that drives it. Each fix
# gives the end point's function in the patched RTL exactly, in every state,
# so that the equivalence checks prove it register by register.
#
# H1, scatter_ingest.draining. In a core reset the next state becomes
#   ~cfg_in_reset & (draining ? ~(in_valid & in_last) : open_after)
# and is unchanged outside it. _12627_ is ~record_in & (open_count == 0).
#   D' = D | (core_rst & ~cfg_in_reset & ~(in_valid & in_last) & ~(~draining & _12627_))
# AOI22 and OAI22 serve as NAND2 with one pair held by the low tie.
#
# H1, scatter_ingest.in_valid and in_last. scat_ready reads 1 in the first
# cycle of a core reset, so a record can be taken at the edge where it begins.
# The two registers keep it for one cycle, in place of clearing, so that the
# next state of draining counts it. Their reset input, ~core_rst, is moved to
# a tie-high net:
#   {tie REGISTER} {SIGNAL LEVEL}  the input of the register's D driver that
#                                  carries SIGNAL goes to the group's LEVEL tie
#
# H2, csr_port.ctrl_head. In a core reset CTRL.HEAD keeps its value unless the
# configuration side is in reset too.
#   D' = D | (core_rst & ~cfg_in_reset & ctrl_head)
#
# H3, csr_port.csr_rdata[13]. ID version 0x21 sets bit 13 of an ID read, as
# bit 8 is set. _12122_ is the complement of that read's select.
#   D' = D | id_read
#
# The flops have only QN: the QN of the core reset synchronizer is core_rst,
# that of the configuration state synchronizer ~cfg_in_reset.
set fixes {
  H1 {reg u_scatter_ingest.draining} {
    last      nor2  {A {pin u_scatter_ingest.in_valid QN} B {pin u_scatter_ingest.in_last QN}}
    open      nand2 {A {pin u_scatter_ingest.draining QN} B {net _12627_ AND5x1_ASAP7_75t_L}}
    reset_n   nand2 {A {pin u_core_reset.u_sync_reset.q QN} B {pin u_csr_port.u_sync_config_state.q QN}}
    keep      nor2  {A {gate reset_n} B {gate last}}
    set_n     aoi22 {A1 {gate keep} A2 {gate open} B1 low B2 low}
    next_n    inv   {A {pin u_scatter_ingest.draining D}}
    next      oai22 {A1 {gate next_n} A2 low B1 {gate set_n} B2 low}
  }
  H1 {tie u_scatter_ingest.in_valid} {not_core_rst high}
  H1 {tie u_scatter_ingest.in_last}  {not_core_rst high}
  H2 {reg u_csr_port.ctrl_head} {
    reset_n   nand2 {A {pin u_core_reset.u_sync_reset.q QN} B {pin u_csr_port.u_sync_config_state.q QN}}
    keep      nor2  {A {gate reset_n} B {pin u_csr_port.ctrl_head QN}}
    next_n    nor2  {A {pin u_csr_port.ctrl_head D} B {gate keep}}
    next      inv   {A {gate next_n}}
  }
  H3 {reg u_csr_port.csr_rdata[13]} {
    next_n    inv   {A {pin u_csr_port.csr_rdata[13] D}}
    next      nand2 {A {gate next_n} B {net _12122_ INVx2_ASAP7_75t_L}}
  }
}

# ------------------------------------------------------------------------------
# Lookups
# ------------------------------------------------------------------------------
# Registers by their RTL name, without the kind after the '$'.
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> rtl_name]} { dict set registers [string map {\\ {}} $rtl_name] $inst }
}

proc register {name} {
  if {![dict exists $::registers $name]} { utl::error FLW 140 "no register $name in the layout" }
  dict get $::registers $name
}

proc pin_net {name pin_name} {
  set pin [[register $name] findITerm $pin_name]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { utl::error FLW 141 "register $name has no net on $pin_name" }
  $pin getNet
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
  return ""
}

proc named_net {name master} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 142 "no net $name in the layout" }
  set driver [driver_of $net]
  if {$driver eq "" || [[$driver getMaster] getName] ne $master} {
    utl::error FLW 143 "net $name is not driven by $master"
  }
  return $net
}

# The pin that an end point's logic reaches: a register's D, or the input of
# the buffer that drives an output port.
proc end_pin {target} {
  lassign $target kind name
  if {$kind in {reg tie}} { return [[register $name] findITerm D] }
  set port [$::block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { utl::error FLW 150 "no output port $name" }
  set buffer [driver_of [$port getNet]]
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    utl::error FLW 151 "output port $name is not driven by a buffer"
  }
  return [$buffer findITerm A]
}

# The polarity of core_rst on a net, traced back through buffers and
# inverters to the synchronizer, whose QN is core_rst: 1 for core_rst, 0 for
# its complement, and nothing for a net that does not carry it.
proc core_reset_polarity {net} {
  set source [pin_net u_core_reset.u_sync_reset.q QN]
  set polarity 1
  while {$net ne $source} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      set polarity [expr {!$polarity}]
    } elseif {![string match BUF* $master] && ![string match HB* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return $polarity
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A spare is free while its output is open and its inputs are on the ties.
proc free_spare {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    set net [$pin getNet]
    if {[$pin isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {$net eq "NULL" || ![regexp "^${::spare_prefix}_r\\d+_c\\d+_(high|low)\$" [$net getName]]} {
      return 0
    }
  }
  return 1
}

# ------------------------------------------------------------------------------
# Changed end points
# ------------------------------------------------------------------------------
# The registers that the fixes rewire must be exactly those whose cones the
# RTL change moved.
set fixed [lsort [lmap {id target gates} $fixes { lindex $target 1 }]]
set changed {}
set stream [open $::env(ECO_CHANGES)]
foreach line [split [read $stream] \n] {
  if {![regexp {^(changed|added|removed) (\S+) (.*)$} $line -> kind what names]} continue
  set names [lmap name $names { regsub {^(.*)\[0\]$} $name {\1} }]
  set match [lmap name $fixed { expr {$name in $names ? $name : [continue]} }]
  if {$kind ne "changed" || $what ni {reg out} || [llength $match] != 1} {
    utl::error FLW 144 "the RTL change moves $kind $what $names, which no fix covers"
  }
  lappend changed [lindex $match 0]
}
close $stream
set changed [lsort $changed]
if {$changed ne $fixed} { utl::error FLW 145 "changed end points {$changed}, fixed end points {$fixed}" }
puts "\[eco\] changed end points: [join $changed {, }]"

# ------------------------------------------------------------------------------
# Cells before the fix
# ------------------------------------------------------------------------------
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set states_before [cell_states]

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
# Each fix takes the free spares of the group nearest to the cells that it
# joins: the drivers of its sources and its register.
set groups {}
foreach inst [spare_cells] {
  lassign [spare_fields [$inst getName]] row column kind index
  if {[free_spare $inst]} { dict lappend groups "r${row}_c${column}" $kind $inst }
}

proc group_centre {members} {
  set xs 0
  set ys 0
  set count 0
  foreach {kind inst} $members {
    lassign [centre $inst] x y
    incr xs $x
    incr ys $y
    incr count
  }
  list [expr {$xs / $count}] [expr {$ys / $count}]
}

proc source_net {source} {
  switch [lindex $source 0] {
    pin { pin_net [lindex $source 1] [lindex $source 2] }
    net { named_net [lindex $source 1] [lindex $source 2] }
    default { return "" }
  }
}

# ------------------------------------------------------------------------------
# Fix
# ------------------------------------------------------------------------------
global_route -start_incremental

set touched {}
set used {}
set marks {}
foreach {id target gates} $fixes {
  set end [end_pin $target]
  set sink [$end getInst]

  if {[lindex $target 0] eq "tie"} {
    lassign $gates signal level
    set driver [driver_of [$end getNet]]
    set found {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [core_reset_polarity [$pin getNet]] eq "0"} { lappend found $pin }
    }
    if {$signal ne "not_core_rst" || [llength $found] != 1} {
      utl::error FLW 153 "$id: [$driver getName] has [llength $found] inputs that carry $signal"
    }
    set pin [lindex $found 0]
    lassign [centre $driver] cx cy
    set best ""
    set best_distance inf
    dict for {group members} $groups {
      lassign [group_centre $members] gx gy
      set distance [expr {abs($gx - $cx) + abs($gy - $cy)}]
      if {$distance < $best_distance} {
        set best $group
        set best_distance $distance
      }
    }
    regexp {^r(\d+)_c(\d+)$} $best -> row column
    set tie [$block findNet [spare_net_name $row $column $level]]
    set old [$pin getNet]
    $tie setDoNotTouch 0
    $pin disconnect
    $pin connect $tie
    $tie setDoNotTouch 1
    dict set touched [$old getName] $old
    dict set touched [$tie getName] $tie
    lappend marks [$driver getName]
    puts "\[eco\] $id: [$driver getName]/[[$pin getMTerm] getName] ([lindex $target 1]) moved from [$old getName] to [$tie getName]"
    continue
  }

  set joined [list $sink]
  set needed {}
  foreach {label kind inputs} $gates {
    dict incr needed $kind
    foreach {pin_name source} $inputs {
      set net [source_net $source]
      if {$net ne "" && [driver_of $net] ne ""} { lappend joined [driver_of $net] }
    }
  }
  set xs 0
  set ys 0
  foreach inst $joined {
    lassign [centre $inst] x y
    incr xs $x
    incr ys $y
  }
  set cx [expr {$xs / [llength $joined]}]
  set cy [expr {$ys / [llength $joined]}]

  set best ""
  set best_distance inf
  dict for {group members} $groups {
    set enough 1
    dict for {kind count} $needed {
      set have 0
      foreach {member_kind inst} $members { if {$member_kind eq $kind} { incr have } }
      if {$have < $count} { set enough 0 }
    }
    if {!$enough} continue
    lassign [group_centre $members] gx gy
    set distance [expr {abs($gx - $cx) + abs($gy - $cy)}]
    if {$distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 146 "$id: no group has the spares it needs ($needed)" }
  puts [format {[eco] %s: %s, group %s, %.1f um from the joined cells} $id [lindex $target 1] $best [expr {$best_distance / double([$block getDefUnits])}]]

  regexp {^r(\d+)_c(\d+)$} $best -> row column
  set ties [dict create low [$block findNet [spare_net_name $row $column low]] high [$block findNet [spare_net_name $row $column high]]]

  set members [dict get $groups $best]
  set outputs {}
  foreach {label kind inputs} $gates {
    set index [lsearch -exact $members $kind]
    set spare [lindex $members [expr {$index + 1}]]
    set members [lreplace $members $index [expr {$index + 1}]]
    dict set groups $best $members

    # The spares and their tie nets are dont_touch, so that no stage sweeps
    # them. The fix lifts it for the cells and nets it changes, and sets it
    # again.
    $spare setDoNotTouch 0
    foreach {pin_name source} $inputs {
      set pin [$spare findITerm $pin_name]
      set old [$pin getNet]
      switch [lindex $source 0] {
        gate    { set net [dict get $outputs [lindex $source 1]] }
        low     { set net [dict get $ties low] }
        high    { set net [dict get $ties high] }
        default { set net [source_net $source] }
      }
      if {$old eq $net} continue
      set held [lmap tie [list $old $net] { expr {[$tie isDoNotTouch] ? $tie : [continue]} }]
      foreach tie $held { $tie setDoNotTouch 0 }
      $pin disconnect
      $pin connect $net
      foreach tie $held { $tie setDoNotTouch 1 }
      dict set touched [$old getName] $old
      dict set touched [$net getName] $net
    }

    set output [lindex [lmap pin [$spare getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
    set net [odb::dbNet_create $block "eco2_[string tolower $id]_$label"]
    if {$net eq "NULL"} { utl::error FLW 152 "net eco2_[string tolower $id]_$label exists already" }
    $output connect $net
    dict set outputs $label $net
    dict set touched [$net getName] $net
    $spare setDoNotTouch 1
    lappend used [list [$spare getName] $kind $best $id $label]
    lappend marks [$spare getName]
    puts "\[eco\] $id: [$spare getName] ($kind) drives [$net getName]"
  }

  set old [$end getNet]
  $end disconnect
  $end connect [dict get $outputs $label]
  dict set touched [$old getName] $old
  puts "\[eco\] $id: [$sink getName]/[[$end getMTerm] getName] moved from [$old getName] to eco2_[string tolower $id]_$label"
}

# The wires of every changed net are taken out and routed again.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/13_congestion.rpt

detailed_route -output_drc $reports/13_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} { utl::error FLW 147 "$violations router violations, listed in $reports/13_route_drc.rpt" }

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
set moved {}
dict for {name state} [cell_states] {
  if {![dict exists $states_before $name] || [dict get $states_before $name] ne $state} { lappend moved $name }
}
dict for {name state} $states_before {
  if {[$block findInst $name] eq "NULL"} { lappend moved $name }
}
if {[llength $moved]} {
  utl::error FLW 148 "[llength $moved] cells added, removed, resized or moved, first [lindex $moved 0]"
}
puts "\[eco\] cells: none added, removed, resized or moved"

foreach entry $used {
  if {![[$block findInst [lindex $entry 0]] isDoNotTouch]} { utl::error FLW 149 "[lindex $entry 0] lost dont_touch" }
}

drt::check_drc -output_file $reports/13_drc.rpt
set markers 0
if {[file exists $reports/13_drc.rpt]} {
  set stream [open $reports/13_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
puts "\[stage\] design rule check: $markers markers"
if {$markers > 0} { utl::error FLW 110 "$markers design rule markers, listed in $reports/13_drc.rpt" }

set antennas [check_antennas -report_file $reports/13_antenna.rpt]
puts "\[stage\] antenna check: $antennas violations"
if {$antennas > 0} { utl::error FLW 111 "$antennas antenna violations, listed in $reports/13_antenna.rpt" }

# ------------------------------------------------------------------------------
# Final database, DEF and netlist
# ------------------------------------------------------------------------------
set stream [open $reports/13_eco2_spares.txt w]
puts $stream "# spare kind group fix gate net"
foreach entry $used {
  lassign $entry spare kind group id label
  puts $stream "$spare $kind $group $id $label eco2_[string tolower $id]_$label"
}
close $stream
set stream [open $reports/13_eco2_marks.txt w]
puts $stream [join $marks " "]
puts $stream [join [lsort [dict keys $touched]] " "]
close $stream

save_stage 13_eco2
write_def $final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $final.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef
report_wire_length -summary -detailed_route > $reports/13_wire_length.rpt
report_power -corner slow                   > $reports/13_power.rpt

# The new paths, through each fix's end point, at both corners.
foreach {id target gates} $fixes {
  set end [end_pin $target]
  set pin [[$end getInst] getName]/[[$end getMTerm] getName]
  set file $reports/13_[string tolower $id]_[string map {[ _ ] {}} [lindex $target 1]]
  report_checks -through [get_pins $pin] -path_delay max -corner slow -digits 1 > ${file}_setup.rpt
  report_checks -through [get_pins $pin] -path_delay min -corner fast -digits 1 > ${file}_hold.rpt
  foreach {corner side} {slow max fast min} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $side -corner $corner]
    puts [format {[eco] %s %s %s %s slack %.1f ps} $id [lindex $target 1] $corner \
      [expr {$side eq "max" ? "setup" : "hold"}] [get_property [lindex $paths 0] slack]]
  }
}
report_corners 13_eco2
