# ==============================================================================
# check_spares.tcl    spare groups: mix, ties, places and reach
# ==============================================================================
# Reads SPARES_LAYOUT (a DEF, or a database of the router), prints one line for
# each item and ends with a non-zero exit on any miss. SPARES_TABLE names a
# file to write the spares' places to, and SPARES_REFERENCE one written before,
# which the places must still match. SPARES_USED names the table of spares
# that a fix took, which are named and checked as used, and left out of the
# checks on ties and open outputs.

source flow/common.tcl
source flow/spares.tcl

set layout $::env(SPARES_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
  read_def $layout
}

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set misses 0

proc result {ok text} {
  puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
  if {!$ok} { incr ::misses }
}

proc microns {value} { expr {$value / double($::dbu)} }

proc first {names} {
  if {![llength $names]} { return "" }
  return ", such as [join [lrange $names 0 2] {, }]"
}

# ------------------------------------------------------------------------------
# Groups and their mix
# ------------------------------------------------------------------------------
set groups {}
set strays {}
foreach inst [spare_cells] {
  lassign [spare_fields [$inst getName]] row column kind index
  if {$row >= $spare_rows || $column >= $spare_columns} {
    lappend strays [$inst getName]
    continue
  }
  dict lappend groups "r${row}_c${column}" $inst
}

set expected {}
foreach {kind master count tie} $spare_mix { dict set expected $kind [list $master $count] }

set total 0
foreach {row column x y} [spare_grid] {
  set key "r${row}_c${column}"
  set members [expr {[dict exists $groups $key] ? [dict get $groups $key] : {}}]
  set found {}
  set wrong {}
  foreach inst $members {
    lassign [spare_fields [$inst getName]] - - kind index
    set master [[$inst getMaster] getName]
    if {![dict exists $expected $kind] || $master ne [lindex [dict get $expected $kind] 0] ||
        $index >= [lindex [dict get $expected $kind] 1]} {
      lappend wrong "[$inst getName] ($master)"
      continue
    }
    dict incr found $kind
  }
  set short {}
  dict for {kind entry} $expected {
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    if {$have != [lindex $entry 1]} { lappend short "$kind $have of [lindex $entry 1]" }
  }
  result [expr {![llength $short] && ![llength $wrong]}] \
    "group $key: [llength $members] of [spare_group_size] cells[expr {[llength $short] ? ", short: [join $short {, }]" : ""}][expr {[llength $wrong] ? ", not in the mix: [join $wrong {, }]" : ""}]"
  incr total [llength $members]
}

set groups_expected [expr {$spare_rows * $spare_columns}]
set cells_expected  [expr {$groups_expected * [spare_group_size]}]
result [expr {$total == $cells_expected && ![llength $strays]}] \
  "spare cells $total in [dict size $groups] groups (expected $cells_expected in $groups_expected)[expr {[llength $strays] ? ", off the grid: [join $strays {, }]" : ""}]"

# ------------------------------------------------------------------------------
# Ties, open outputs and clocks
# ------------------------------------------------------------------------------
set used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set stream [open $::env(SPARES_USED)]
  foreach line [split [string trim [read $stream]] \n] {
    if {[string match "#*" $line] || $line eq ""} continue
    dict set used [lindex $line 0] [lrange $line 1 end]
  }
  close $stream
  if {![dict size $used]} { result 0 "spares used by the fix: $::env(SPARES_USED) names none" }
}

set untied {}
set loaded {}
set unclocked {}
set used_wrong {}
set on_port 0
set on_tree 0
set clock_net [[$block findBTerm clk] getNet]
foreach inst [spare_cells] {
  lassign [spare_fields [$inst getName]] row column kind index
  if {![dict exists $expected $kind]} continue
  if {[dict exists $used [$inst getName]]} {
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] in {POWER GROUND}} continue
      set net [$pin getNet]
      if {$net eq "NULL"} {
        lappend used_wrong "[$inst getName]/[[$pin getMTerm] getName] open"
      } elseif {[$pin isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        lappend used_wrong "[$inst getName] output unloaded"
      }
    }
    continue
  }
  set tie [spare_tie $kind]
  set tie_kind [lindex [dict keys [dict filter $spare_tie_kinds value $tie]] 0]
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    set name [[$pin getMTerm] getName]
    set net [$pin getNet]
    if {$kind eq $spare_flop_kind && $name eq "CLK"} {
      if {$net eq "NULL" || [catch {clock_port $pin} port] || $port ne "clk"} {
        lappend unclocked [$inst getName]
      } elseif {$net eq $clock_net} {
        incr on_port
      } else {
        incr on_tree
      }
    } elseif {[dict exists $spare_tie_kinds $kind]} {
      if {$net eq "NULL" || [$net getName] ne [spare_net_name $row $column $tie]} { lappend untied "[$inst getName]/$name" }
    } elseif {[$pin isInputSignal]} {
      set driver ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set driver [[$other getInst] getName] }
        }
      }
      if {$driver ne [spare_name $row $column $tie_kind 0]} { lappend untied "[$inst getName]/$name" }
    } elseif {[$pin isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend loaded "[$inst getName]/$name"
    }
  }
}
if {[dict size $used]} {
  set missing [lmap name [dict keys $used] { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]
  result [expr {![llength $used_wrong] && ![llength $missing]}] \
    "spares used by the fix, every pin connected and the output loaded: [dict size $used], [join [lsort [dict keys $used]] {, }][expr {[llength $used_wrong] ? ", wrong: [join $used_wrong {, }]" : ""}][expr {[llength $missing] ? ", missing: [join $missing {, }]" : ""}]"
}
set unused [expr {[llength [spare_cells]] - [dict size $used]}]
result [expr {![llength $untied]}] "inputs on their group's tie cell, $unused spares not used: [llength $untied] not[first $untied]"
result [expr {![llength $loaded]}] "outputs open, $unused spares not used: [llength $loaded] with loads[first $loaded]"

set flops [llength [spare_flops]]
set where [expr {$on_tree ? "$on_tree through the tree, $on_port on the port net" : "$on_port on the port net, before the tree"}]
result [expr {![llength $unclocked] && $flops == $on_port + $on_tree && $flops > 0}] \
  "spare flops clocked from clk: $where, [llength $unclocked] not[first $unclocked]"

# ------------------------------------------------------------------------------
# dont_touch and placement status
# ------------------------------------------------------------------------------
# A DEF does not record dont_touch, so that part runs on a database only. The
# flops are marked once the tree stands.
if {[file extension $layout] eq ".odb"} {
  set free {}
  foreach inst [spare_cells] {
    set flop [expr {[lindex [spare_fields [$inst getName]] 2] eq $spare_flop_kind}]
    set needed [expr {!$flop || [[$inst findITerm CLK] getNet] ne $clock_net}]
    if {$needed && ![$inst isDoNotTouch]} { lappend free [$inst getName] }
  }
  result [expr {![llength $free]}] "dont_touch on every spare ([expr {$on_tree ? "flops included" : "flops not yet, before the tree"}]): [llength $free] not[first $free]"
} else {
  puts "SKIP dont_touch: a DEF does not record it (run the check on the database)"
}

set loose {}
foreach inst [spare_cells] {
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} { lappend loose "[$inst getName] [$inst getPlacementStatus]" }
}
result [expr {![llength $loose]}] "spares FIRM or FIXED: [llength $loose] not[first $loose]"

# ------------------------------------------------------------------------------
# Sites, macros and edges
# ------------------------------------------------------------------------------
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}
set off_site {}
foreach inst [spare_cells] {
  set box [$inst getBBox]
  set legal 0
  if {[dict exists $rows [$box yMin]]} {
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry left right site orient
      if {[$box xMin] >= $left && [$box xMax] <= $right && ([$box xMin] - $left) % $site == 0 && [$inst getOrient] eq $orient} {
        set legal 1
      }
    }
  }
  if {!$legal} { lappend off_site [$inst getName] }
}
result [expr {![llength $off_site]}] "spares on sites of their rows, in the rows' orientation: [llength $off_site] not[first $off_site]"

set halo [expr {int(round($macro_halo * $dbu))}]
set core [$block getCoreArea]
set edge [expr {int(round($spare_edge_clearance * $dbu))}]
set crowded {}
set near_edge {}
foreach inst [spare_cells] {
  set box [$inst getBBox]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set area [$macro getBBox]
    if {[$box xMin] < [$area xMax] + $halo && [$box xMax] > [$area xMin] - $halo &&
        [$box yMin] < [$area yMax] + $halo && [$box yMax] > [$area yMin] - $halo} {
      lappend crowded [$inst getName]
    }
  }
  if {[$box xMin] < [$core xMin] + $edge || [$box xMax] > [$core xMax] - $edge ||
      [$box yMin] < [$core yMin] + $edge || [$box yMax] > [$core yMax] - $edge} {
    lappend near_edge [$inst getName]
  }
}
result [expr {![llength $crowded]}] "spares clear of the macros and their ${macro_halo} um halo: [llength $crowded] not[first $crowded]"
result [expr {![llength $near_edge]}] "spares ${spare_edge_clearance} um or more inside the core edge: [llength $near_edge] not[first $near_edge]"

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------
# A group stands at the mean of its cells' centres. The distance is measured
# along x and y, as a wire to the group would run. Macros, taps, fill and the
# spares themselves are not counted.
set centres {}
dict for {key members} $groups {
  set x 0.0
  set y 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  lappend centres $key [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
}

set farthest -1.0
set counted 0
set worst_cell ""
set worst_group ""
if {[llength $centres]} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || $name eq $tap_master || $name in $fill_cells || [$master getType] eq "CORE_SPACER"} continue
    if {[llength [spare_fields [$inst getName]]]} continue
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set nearest ""
    foreach {key gx gy} $centres {
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set group $key
      }
    }
    incr counted
    if {$nearest > $farthest} {
      set farthest $nearest
      set worst_cell [$inst getName]
      set worst_group $group
      set worst_place [format {(%.1f, %.1f)} [microns $x] [microns $y]]
    }
  }
}
set reach [expr {$farthest < 0 ? -1.0 : [microns $farthest]}]
if {$counted == 0} {
  result 0 "reach: no standard cells or no groups to measure"
} else {
  result [expr {$reach <= $spare_reach}] [format {reach %.1f um (limit %.1f um): %s at %s to group %s, %d cells measured} \
    $reach $spare_reach $worst_cell $worst_place $worst_group $counted]
}

# ------------------------------------------------------------------------------
# Places against an earlier layout
# ------------------------------------------------------------------------------
proc place_of {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

if {[info exists ::env(SPARES_TABLE)] && $::env(SPARES_TABLE) ne ""} {
  set table [open $::env(SPARES_TABLE) w]
  foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [spare_cells]] {
    puts $table "[$inst getName] [place_of $inst]"
  }
  close $table
}

if {[info exists ::env(SPARES_REFERENCE)] && $::env(SPARES_REFERENCE) ne ""} {
  set reference {}
  set stream [open $::env(SPARES_REFERENCE)]
  foreach line [split [string trim [read $stream]] \n] {
    dict set reference [lindex $line 0] [lrange $line 1 end]
  }
  close $stream
  set changed {}
  dict for {name place} $reference {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend changed "$name gone"
    } elseif {[place_of $inst] ne $place} {
      lappend changed "$name now [place_of $inst]"
    }
  }
  set added [expr {[llength [spare_cells]] - [dict size $reference] + [llength [lsearch -all $changed "* gone"]]}]
  result [expr {![llength $changed] && $added == 0}] \
    "same masters and places as [file tail $::env(SPARES_REFERENCE)] ([dict size $reference] spares): [llength $changed] changed, $added added[first $changed]"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
puts [format {%s: %d cells in %d groups, reach %.1f um} \
  [expr {$misses ? "SPARES CHECK FAILED, $misses misses" : "SPARES CHECK PASSED"}] $total [dict size $groups] $reach]
exit [expr {$misses ? 1 : 0}]
