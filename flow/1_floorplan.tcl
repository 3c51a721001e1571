# ==============================================================================
# 1_floorplan.tcl    die, macros, pins and keep-outs
# ==============================================================================

source flow/common.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_constraints
check_constraints

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Die size
# ------------------------------------------------------------------------------
# Every flop is counted at the size of its scan twin, which replaces it after
# the floorplan, and taps at one per tap distance in each row.
proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  foreach {plain scan} $scan_twins {
    if {[string match "${plain}_*" $name]} {
      set master [[ord::get_db] findMaster [string map [list $plain $scan] $name]]
      break
    }
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set tap_area   [master_area [[ord::get_db] findMaster $tap_master]]

set tap_total 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area   [expr {($cell_area + $tap_total + $macro_area) / $core_utilization}]
  set core_width  [expr {sqrt($core_area * $core_aspect_ratio)}]
  set core_height [expr {$core_width / $core_aspect_ratio}]
  set rows        [expr {8 * int(round($core_height / (8 * $row_height)))}]
  set taps_in_row [expr {2 + ceil($core_width / $tap_distance)}]
  set tap_total   [expr {$rows * $taps_in_row * $tap_area}]
}

# The core edges sit on whole sites and rows. The margin and the core height
# are multiples of 2.16 um, which is 8 rows and 45 M4 pitches, so that macros
# flush with the south or north edge of the core have their pins on tracks.
set sites       [expr {int(round($core_width / $site_width))}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

# The outline was frozen at RTL freeze and never changes with the netlist, so
# the frozen die replaces the derived one, and the utilization that the
# netlist gives in it is reported.
if {[file exists $frozen_outline]} {
  set stream [open $frozen_outline]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(die_width_um|die_height_um)\s+([\d.]+)} $line -> key value]} { set frozen($key) $value }
  }
  close $stream
  if {![info exists frozen(die_width_um)] || ![info exists frozen(die_height_um)]} {
    utl::error FLW 10 "$frozen_outline gives no die_width_um and die_height_um"
  }
  set die_width   $frozen(die_width_um)
  set die_height  $frozen(die_height_um)
  set core_width  [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
  set sites       [expr {int(round($core_width / $site_width))}]
  set rows        [expr {int(round($core_height / $row_height))}]
  if {abs($sites * $site_width - $core_width) > 0.001 || abs($rows * $row_height - $core_height) > 0.001} {
    utl::error FLW 11 "the frozen outline leaves a core of $core_width x $core_height um off the site grid"
  }
}

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format {[stage] die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, taps %.1f um2, macros %.1f um2} \
  $die_width $die_height $core_width $core_height $cell_area $tap_total $macro_area]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Macros are found by master and instance name, so a change of hierarchy in the
# RTL only has to keep those two.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 10 "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_width {inst}  { expr {[[$inst getMaster] getWidth] / double($::dbu)} }
proc macro_height {inst} { expr {[[$inst getMaster] getHeight] / double($::dbu)} }

set replica0    [find_macro fakeram_256x128 *replica0*]
set replica1    [find_macro fakeram_256x128 *replica1*]
set table0      [find_macro fakeram_256x64  *table0*]
set table1      [find_macro fakeram_256x64  *table1*]
set sort_list   [find_macro fakeram_256x64  *list*]
set sort_counts [find_macro fakeram7_256x32 *counts*]

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]

# delay-line replicas on the west and east edges, from the south edge up
place_macro -macro_name [$replica0 getName] -orientation MY \
  -location [list $core_left $core_bottom]
place_macro -macro_name [$replica1 getName] -orientation R0 \
  -location [list [expr {$core_right - [macro_width $replica1]}] $core_bottom]

# The west edges of the four north macros, in um, for a core that starts at
# core_left and is core_width wide, with the channel settings in the dict.
proc north_macro_columns {core_left core_width channels} {
  dict with channels {
    set ingest_centre [expr {$core_left + $ingest_channel_share * $core_width}]
    set sort_centre   [expr {$core_left + $sort_channel_share * $core_width}]
  }
  dict create \
    table0 [expr {$ingest_centre - $ingest_channel / 2 - [macro_width $::table0]}] \
    table1 [expr {$ingest_centre + $ingest_channel / 2}] \
    list   [expr {$sort_centre - $sort_channel / 2 - [macro_width $::sort_list]}] \
    counts [expr {$sort_centre + $sort_channel / 2}]
}
set north_columns [north_macro_columns $core_left $core_width [dict create \
  ingest_channel $ingest_channel ingest_channel_share $ingest_channel_share \
  sort_channel $sort_channel sort_channel_share $sort_channel_share]]

# scatterer tables on the north edge, west of centre, pins facing the ingest channel
set table_bottom  [expr {$core_top - [macro_height $table0]}]
place_macro -macro_name [$table0 getName] -orientation MY \
  -location [list [dict get $north_columns table0] $table_bottom]
place_macro -macro_name [$table1 getName] -orientation R0 \
  -location [list [dict get $north_columns table1] $table_bottom]

# list and counts on the north edge, east of centre, pins facing the sort channel
place_macro -macro_name [$sort_list getName] -orientation MY \
  -location [list [dict get $north_columns list] [expr {$core_top - [macro_height $sort_list]}]]
place_macro -macro_name [$sort_counts getName] -orientation R0 \
  -location [list [dict get $north_columns counts] [expr {$core_top - [macro_height $sort_counts]}]]

foreach inst [list $replica0 $replica1 $table0 $table1 $sort_list $sort_counts] {
  $inst setPlacementStatus FIRM
}
check_macros

# 2 um halo round every macro: placement and rows stay out of it
foreach inst [list $replica0 $replica1 $table0 $table1 $sort_list $sort_counts] {
  set halo [expr {int(round($macro_halo * $dbu))}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# ------------------------------------------------------------------------------
# Soft keep-outs in front of macro pins
# ------------------------------------------------------------------------------
# The global placer leaves these areas free for the wires into the macros, and
# legalization may still use them.
proc box_of {inst} {
  set box [$inst getBBox]
  list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
       [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]
}

proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {int(round($x1 * $::dbu))}] [expr {int(round($y1 * $::dbu))}] \
    [expr {int(round($x2 * $::dbu))}] [expr {int(round($y2 * $::dbu))}]]
  $blockage setSoft
}

lassign [box_of $replica0] x1 y1 x2 y2
soft_blockage [expr {$x2 + $macro_halo}] $y1 [expr {$x2 + $macro_halo + $pin_keepout_depth}] $y2
lassign [box_of $replica1] x1 y1 x2 y2
soft_blockage [expr {$x1 - $macro_halo - $pin_keepout_depth}] $y1 [expr {$x1 - $macro_halo}] $y2

# The north channels are kept free down to a pin depth below the macros, since
# the wires into the macros' pins crowd the channel's mouth.
lassign [box_of $table0] - y1 x1 -
lassign [box_of $table1] x2 - - -
soft_blockage [expr {$x1 + $macro_halo}] [expr {$y1 - $macro_halo - $pin_keepout_depth}] [expr {$x2 - $macro_halo}] $core_top
lassign [box_of $sort_list] - y1 x1 -
lassign [box_of $sort_counts] x2 - - -
soft_blockage [expr {$x1 + $macro_halo}] [expr {$y1 - $macro_halo - $pin_keepout_depth}] [expr {$x2 - $macro_halo}] $core_top

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

lassign [box_of $replica0] - - west_x west_top
lassign [box_of $replica1] east_x - - east_top
lassign [box_of $table0]   ingest_left - - -
lassign [box_of $table1]   - - ingest_right -
lassign [box_of $sort_counts]   - - sort_right -
set die_centre  [expr {$die_width / 2}]

# sample and cascade inputs on the west edge above replica 0
set_io_pin_constraint -region left:[expr {$west_top + $macro_halo}]-$core_top \
  -pin_names [port_names {rx_valid rx_i[*] rx_q[*] casc_in_valid casc_in_data[*]}]

# cascade output on the east edge above replica 1
set_io_pin_constraint -region right:[expr {$east_top + $macro_halo}]-$core_top \
  -pin_names [port_names {casc_out_valid casc_out_data[*]}]

# scatterer stream above the ingest channel
set_io_pin_constraint -region top:$ingest_left-$ingest_right \
  -pin_names [port_names {scat_valid scat_last scat_data[*] scat_ready}]

# chirp strobe at the north centre
set_io_pin_constraint -region top:[expr {$die_centre - 2}]-[expr {$die_centre + 2}] \
  -pin_names [port_names chirp_strobe]

# register port, its clock and reset at the north-east corner
set_io_pin_constraint -region top:[expr {$sort_right + $macro_halo}]-$core_right \
  -pin_names [port_names {csr_req csr_we csr_addr[*] csr_wdata[*] csr_ack csr_rdata[*] cfg_clk cfg_rst_n}]

# core clock and reset at the south centre, scan enable between the replicas
set_io_pin_constraint -region bottom:[expr {$die_centre - 3}]-[expr {$die_centre + 3}] \
  -pin_names [port_names {clk rst_n}]
set_io_pin_constraint -region bottom:[expr {$west_x + $macro_halo}]-[expr {$east_x - $macro_halo}] \
  -pin_names [port_names scan_en]

# Scan pins go in pairs along the south edge, chain 0 at the west end. The
# stitching cuts the flops into bands in the same order.
set scan_left  [expr {$west_x + $macro_halo}]
set scan_step  [expr {($east_x - $macro_halo - $scan_left) / $scan_chains}]

# map_frozen_pins places the pins of the frozen table in this outline. The
# table was written in the base outline, whose features follow from the base
# settings (reference_floorplan in common.tcl). Along each edge a pin's centre
# moves by a piecewise-linear map between anchor points, each a feature of
# both outlines:
#   west and east edges  the replica tops, so the pins keep their height above
#                        the replicas that they sit on;
#   north edge           the west edge of table 0, the east edge of table 1,
#                        the west edge of the list and the east edge of the
#                        counts, so the stream pins keep their place over the
#                        ingest channel and the register port its place east
#                        of the counts;
#   south edge           the inner edges of the two replicas' halos, so the
#                        scan pins stay spread between the replicas.
# Beyond the outermost anchors a pin keeps its distance from them. Where a
# stretch of edge only moves, it moves by a whole number of 0.192 um, a common
# multiple of the pin layers' track pitches, rounded down (west or south), so
# the pins keep their tracks and their spacing; where it shrinks or grows, each pin goes to the nearest track
# of its layer. The map must keep each edge's order and each layer's spacing,
# or the stage stops.
proc map_position {anchors position} {
  set count [llength $anchors]
  lassign [lindex $anchors 0] old new
  if {$position <= $old} { return [list [expr {$position + $new - $old}] shift] }
  lassign [lindex $anchors end] old new
  if {$position >= $old} { return [list [expr {$position + $new - $old}] shift] }
  for {set index 1} {$index < $count} {incr index} {
    lassign [lindex $anchors [expr {$index - 1}]] old1 new1
    lassign [lindex $anchors $index] old2 new2
    if {$position > $old2} continue
    if {abs(($new1 - $old1) - ($new2 - $old2)) < 1e-6} { return [list [expr {$position + $new1 - $old1}] shift] }
    return [list [expr {$new1 + ($position - $old1) * ($new2 - $new1) / ($old2 - $old1)}] scaled]
  }
}

proc map_frozen_pins {table} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   $::dbu
  set common_pitch 0.192

  # the base outline and its features
  set reference $::reference_floorplan
  set stream [open [dict get $reference outline]]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(die_width_um|die_height_um)\s+([\d.]+)} $line -> key value]} { set old($key) $value }
  }
  close $stream
  set margin [dict get $reference core_margin]
  set halo   [dict get $reference macro_halo]
  set old_core_width [expr {$old(die_width_um) - 2 * $margin}]
  set old_columns [north_macro_columns $margin $old_core_width $reference]

  # the same features in this outline
  lassign [box_of $::replica0] - - rep0_right rep_top
  lassign [box_of $::replica1] rep1_left - - -
  lassign [box_of $::table1] - - table1_right -
  lassign [box_of $::sort_counts] - - counts_right -
  set old_rep_top [expr {$margin + [macro_height $::replica0]}]
  set old_rep0_right [expr {$margin + [macro_width $::replica0]}]
  set old_rep1_left [expr {$margin + $old_core_width - [macro_width $::replica1]}]

  set anchors(west)  [list [list $old_rep_top $rep_top]]
  set anchors(east)  $anchors(west)
  set anchors(north) [list \
    [list [dict get $old_columns table0] [dict get $::north_columns table0]] \
    [list [expr {[dict get $old_columns table1] + [macro_width $::table1]}] $table1_right] \
    [list [dict get $old_columns list] [dict get $::north_columns list]] \
    [list [expr {[dict get $old_columns counts] + [macro_width $::sort_counts]}] $counts_right]]
  set anchors(south) [list [list [expr {$old_rep0_right + $halo}] [expr {$rep0_right + $::macro_halo}]] \
                           [list [expr {$old_rep1_left - $halo}] [expr {$rep1_left - $::macro_halo}]]]

  # A shift is rounded down to the common pitch.
  foreach edge {west east north south} {
    set rounded {}
    foreach pair $anchors($edge) {
      lassign $pair from to
      set shift [expr {$common_pitch * floor(($to - $from) / $common_pitch + 1e-6)}]
      lappend rounded [list $from [expr {$from + $shift}]]
    }
    set anchors($edge) $rounded
  }

  set die_width  $::die_width
  set die_height $::die_height
  set pins {}
  set stream [open $table]
  foreach line [split [read $stream] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line name layer x1 y1 x2 y2 status
    if {$x1 <= 0.001} {
      set edge west
    } elseif {$x2 >= $old(die_width_um) - 0.001} {
      set edge east
    } elseif {$y1 <= 0.001} {
      set edge south
    } elseif {$y2 >= $old(die_height_um) - 0.001} {
      set edge north
    } else {
      utl::error FLW 15 "$table: pin $name lies on no edge of the base outline"
    }
    if {$edge in {west east}} {
      set centre [expr {($y1 + $y2) / 2}]
      set half   [expr {($y2 - $y1) / 2}]
    } else {
      set centre [expr {($x1 + $x2) / 2}]
      set half   [expr {($x2 - $x1) / 2}]
    }
    lassign [map_position $anchors($edge) $centre] mapped how
    if {$how eq "scaled"} {
      set direction [expr {$edge in {west east} ? "y" : "x"}]
      set tracks [[$block findTrackGrid [$tech findLayer $layer]] [expr {$direction eq "y" ? "getGridY" : "getGridX"}]]
      set best ""
      foreach track $tracks {
        if {$best eq "" || abs($track / double($dbu) - $mapped) < abs($best - $mapped)} { set best [expr {$track / double($dbu)}] }
      }
      set mapped $best
    }
    switch $edge {
      west  { set box [list 0 [expr {$mapped - $half}] [expr {$x2 - $x1}] [expr {$mapped + $half}]] }
      east  { set box [list [expr {$die_width - ($x2 - $x1)}] [expr {$mapped - $half}] $die_width [expr {$mapped + $half}]] }
      south { set box [list [expr {$mapped - $half}] 0 [expr {$mapped + $half}] [expr {$y2 - $y1}]] }
      north { set box [list [expr {$mapped - $half}] [expr {$die_height - ($y2 - $y1)}] [expr {$mapped + $half}] $die_height] }
    }
    lappend pins [list $edge $centre $mapped $name $layer $box $status]
  }
  close $stream

  # Order along each edge, and on each layer no two pins of an edge closer
  # than the closest two of the table.
  foreach edge {west east north south} {
    set along [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]]
    foreach pin $along {
      lassign $pin - centre - - layer
      if {[info exists previous($layer)]} {
        set gap [expr {$centre - $previous($layer)}]
        if {![info exists closest($layer)] || $gap < $closest($layer)} { set closest($layer) $gap }
      }
      set previous($layer) $centre
    }
    array unset previous
  }
  foreach edge {west east north south} {
    set along [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]]
    set low  [expr {$edge in {west east} ? $::core_bottom : 0}]
    set high [expr {$edge in {west east} ? $::core_top : $die_width}]
    set last ""
    array unset last_on
    foreach pin $along {
      lassign $pin - centre mapped name layer
      if {$mapped < $low || $mapped > $high} { utl::error FLW 16 "pin $name maps to $mapped um, off its $edge edge" }
      if {$last ne "" && $mapped <= [lindex $last 1] + 0.001} {
        utl::error FLW 17 "pins [lindex $last 0] and $name change order on the $edge edge"
      }
      if {[info exists last_on($layer)]} {
        lassign $last_on($layer) other new_centre
        if {$mapped - $new_centre < $closest($layer) - 0.001} {
          utl::error FLW 18 "pins $other and $name on $layer come closer than any two in the table"
        }
      }
      set last [list $name $mapped]
      set last_on($layer) [list $name $mapped]
    }
  }

  foreach pin $pins {
    lassign $pin edge - - name layer box status
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 12 "$table names $name, which the design has no port for" }
    set shape [odb::dbBPin_create $bterm]
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $shape [$tech findLayer $layer] \
      [expr {int(round($x1 * $dbu))}] [expr {int(round($y1 * $dbu))}] \
      [expr {int(round($x2 * $dbu))}] [expr {int(round($y2 * $dbu))}]
    $shape setPlacementStatus [string map {FIXED FIRM} $status]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} { utl::error FLW 13 "port [$bterm getName] has no pin in $table" }
  }
  puts "\[stage\] [llength $pins] signal pins mapped from $table"
  foreach edge {west east north south} {
    set moves [lsort -unique [lmap anchor $anchors($edge) { format %.3f [expr {[lindex $anchor 1] - [lindex $anchor 0]}] }]]
    puts "\[stage\]   $edge edge: anchors moved by $moves um"
  }
}

# The pins of release 1.1 are frozen: once their table exists, every signal
# pin takes its shape from it, and the constraints above only record how the
# pins were first placed. In an outline other than the base's, each pin keeps
# its edge, layer and order, and moves with the features that it serves (see
# map_frozen_pins below).
if {[file exists $frozen_pins] && $pin_placement eq "mapped"} {
  map_frozen_pins $frozen_pins
} elseif {[file exists $frozen_pins]} {
  set tech [ord::get_db_tech]
  set placed 0
  set stream [open $frozen_pins]
  foreach line [split [read $stream] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line name layer x1 y1 x2 y2 status
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 12 "$frozen_pins names $name, which the design has no port for" }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] \
      [expr {int(round($x1 * $dbu))}] [expr {int(round($y1 * $dbu))}] \
      [expr {int(round($x2 * $dbu))}] [expr {int(round($y2 * $dbu))}]
    # The database calls a fixed pin FIRM.
    $pin setPlacementStatus [string map {FIXED FIRM} $status]
    incr placed
  }
  close $stream
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} { utl::error FLW 13 "port [$bterm getName] has no pin in $frozen_pins" }
  }
  puts "\[stage\] $placed signal pins placed from $frozen_pins"
} else {
  for {set index 0} {$index < $scan_chains} {incr index} {
    set x [expr {$scan_left + ($index + 0.5) * $scan_step}]
    place_pin -pin_name "scan_in\[$index\]"  -layer M5 -location [list [expr {$x - 0.5}] 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$index\]" -layer M5 -location [list [expr {$x + 0.5}] 0] -force_to_die_boundary
  }
  place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers -min_distance 2 -min_distance_in_tracks
}

# ------------------------------------------------------------------------------
# ID version cells
# ------------------------------------------------------------------------------
# The eight tie cells of the ID version stay as they are through every later
# stage, so that a metal-only release can re-strap a bit (specification,
# section 14.4).
set version_cells 0
foreach inst [$block getInsts] {
  if {[string match "*u_id_version.g_bit*u_tie" [$inst getName]]} {
    $inst setDoNotTouch 1
    incr version_cells
  }
}
if {$version_cells != 8} { utl::error FLW 14 "$version_cells ID version cells found, where there are 8" }
puts "\[stage\] $version_cells ID version cells marked dont_touch"

report_stage 1_floorplan
save_stage 1_floorplan
