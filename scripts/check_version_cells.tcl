# ==============================================================================
# check_version_cells.tcl    ID version tie cells: kept, placed, near loads
# ==============================================================================
# Reads VERSION_LAYOUT (a database of the router) and the version that
# rtl/id_version.svh sets, prints one line for each item and ends with a
# non-zero exit on any miss. VERSION_REACH_UM bounds the distance from a tie
# cell to each of its loads. VERSION_DROP names a cell that is removed before
# the check, to show the check failing.

source flow/common.tcl

read_db $::env(VERSION_LAYOUT)
set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set reach  $::env(VERSION_REACH_UM)
set misses 0

proc result {ok text} {
  puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
  if {!$ok} { incr ::misses }
}

# expected version
set stream [open rtl/id_version.svh]
set text [read $stream]
close $stream
if {![regexp {`define\s+ECHO_ID_VERSION\s+8'h([0-9a-fA-F]{2})} $text -> hex]} {
  puts "FAIL rtl/id_version.svh gives no version"
  exit 1
}
scan $hex %x version

if {[info exists ::env(VERSION_DROP)] && $::env(VERSION_DROP) ne ""} {
  set dropped [$block findInst $::env(VERSION_DROP)]
  $dropped setDoNotTouch 0
  odb::dbInst_destroy $dropped
  puts "note: $::env(VERSION_DROP) removed before the check"
}

# one tie cell a bit
for {set bit 0} {$bit < 8} {incr bit} {
  set value [expr {($version >> $bit) & 1}]
  set kind  [expr {$value ? "g_high" : "g_low"}]
  set name  "u_csr_port.u_id_version.g_bit\[$bit\].$kind.u_tie"
  set inst  [$block findInst $name]
  if {$inst eq "NULL"} {
    result 0 "bit $bit: no tie cell $name"
    continue
  }
  set master [[$inst getMaster] getName]
  result [string match [expr {$value ? "TIEHI*" : "TIELO*"}] $master] "bit $bit: $master gives $value"
  result [$inst isDoNotTouch] "bit $bit: dont_touch"
  result [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED}}] "bit $bit: placed ([$inst getPlacementStatus])"

  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  set net NULL
  if {$output ne "NULL"} { set net [$output getNet] }
  if {$net eq "NULL"} {
    result 0 "bit $bit: output not connected"
    continue
  }
  lassign [$inst getLocation] x y
  set loads 0
  set far   0.0
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    incr loads
    lassign [[$iterm getInst] getLocation] load_x load_y
    set distance [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu)}]
    if {$distance > $far} { set far $distance }
  }
  result [expr {$loads > 0}] "bit $bit: net [$net getName] has $loads loads"
  result [expr {$far <= $reach}] [format "bit %d: farthest load %.1f um away (bound %.1f um)" $bit $far $reach]
}

set ties 0
foreach inst [$block getInsts] {
  if {[string match "u_csr_port.u_id_version.*" [$inst getName]]} { incr ties }
}
result [expr {$ties == 8}] "$ties cells under u_csr_port.u_id_version"

puts [format "VERSION CELLS %s: version 0x%02X, %d misses" [expr {$misses ? "FAIL" : "PASS"}] $version $misses]
exit [expr {$misses ? 1 : 0}]
