# ==============================================================================
# eco_scan_table.tcl    scan links and spares of a released layout
# ==============================================================================

# The new netlist has no scan and no spares. This table gives each register the
# scan twin, the scan input and the spare cells that the released layout has,
# so that the netlist taken into that layout differs from it in function alone.
source flow/common.tcl
read_db $::env(ECO_OLD_ODB)
set block [ord::get_db_block]

# The register or port behind a net, past buffers, hold buffers and
# inverters, with the number of inversions on the way.
proc scan_source {net} {
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inversions] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { utl::error FLW 160 "scan net [$net getName] has no driver" }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} { return [list reg [$driver getName] $inversions] }
    if {[string match INV* $master]} { incr inversions }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      utl::error FLW 161 "scan net [$net getName] is driven by [$driver getName] ($master)"
    }
    set net [[$driver findITerm A] getNet]
  }
}

set table [open $::env(ECO_TABLE) w]

# registers and spares
set registers 0
set spares    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {[string match ${spare_prefix}_* $name]} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
    puts $table [list spare $name $master $pins]
    incr spares
  } elseif {[string match SDFH* $master]} {
    puts $table [list register $name $master [scan_source [[$inst findITerm SI] getNet]]]
    incr registers
  }
}

# chain ends
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    puts $table [list chain_end [$bterm getName] [scan_source [$bterm getNet]]]
  }
}
close $table
puts "\[stage\] scan table: $registers registers, $spares spares"
