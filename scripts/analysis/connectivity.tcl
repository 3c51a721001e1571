# ==============================================================================
# connectivity.tcl    pins, nets and places of a final layout
# ==============================================================================

set layout $::env(CONNECT_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
  read_def $layout
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set out   [open $::env(CONNECT_TABLE) w]
puts $out "kind\tinstance\tmaster\tpin\tdirection\tnet\tx_um\ty_um"

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  puts $out [join [list port [$bterm getName] - - [$bterm getIoType] [$net getName] 0 0] \t]
}

# Fill and taps have no signal pin and are left out.
set pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set place [list [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    puts $out [join [list pin [$inst getName] [$master getName] [[$iterm getMTerm] getName] \
      [$iterm getIoType] [$net getName] {*}$place] \t]
    incr pins
  }
}
close $out
puts "CONNECTIVITY PINS $pins"
