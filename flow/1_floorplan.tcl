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

# scatterer tables on the north edge, west of centre, pins facing the ingest channel
set ingest_centre [expr {$core_left + $ingest_channel_share * $core_width}]
set table_bottom  [expr {$core_top - [macro_height $table0]}]
place_macro -macro_name [$table0 getName] -orientation MY \
  -location [list [expr {$ingest_centre - $ingest_channel / 2 - [macro_width $table0]}] $table_bottom]
place_macro -macro_name [$table1 getName] -orientation R0 \
  -location [list [expr {$ingest_centre + $ingest_channel / 2}] $table_bottom]

# list and counts on the north edge, east of centre, pins facing the sort channel
set sort_centre [expr {$core_left + $sort_channel_share * $core_width}]
place_macro -macro_name [$sort_list getName] -orientation MY \
  -location [list [expr {$sort_centre - $sort_channel / 2 - [macro_width $sort_list]}] \
                  [expr {$core_top - [macro_height $sort_list]}]]
place_macro -macro_name [$sort_counts getName] -orientation R0 \
  -location [list [expr {$sort_centre + $sort_channel / 2}] \
                  [expr {$core_top - [macro_height $sort_counts]}]]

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

# The pins of release 1.1 are frozen: once their table exists, every signal
# pin takes its shape from it, and the constraints above only record how the
# pins were first placed.
if {[file exists $frozen_pins]} {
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
