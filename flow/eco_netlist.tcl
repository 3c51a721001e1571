# ==============================================================================
# eco_netlist.tcl    new netlist with the released layout's scan and spares
# ==============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)

set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

proc register_output {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 162 "register $name is not in the new netlist" }
  set pin [$inst findITerm QN]
  if {[$pin getNet] eq "NULL"} { $pin connect [odb::dbNet_create $::block "${name}_scan"] }
  return [$pin getNet]
}

# The net of a table's source, through an inverter where the layout inverts
# it an odd number of times.
proc source_net {source} {
  lassign $source kind name inversions
  if {$kind eq "reg"} {
    set net [register_output $name]
  } else {
    set bterm [$::block findBTerm $name]
    if {[$bterm getNet] eq "NULL"} { $bterm connect [odb::dbNet_create $::block $name] }
    set net [$bterm getNet]
  }
  if {$inversions % 2 == 0} { return $net }
  incr ::inverters
  set inverter [odb::dbInst_create $::block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] "eco_scan_inv_$::inverters"]
  set output   [odb::dbNet_create $::block "eco_scan_inv_$::inverters"]
  [$inverter findITerm A] connect $net
  [$inverter findITerm Y] connect $output
  return $output
}
set inverters 0

set stream [open $::env(ECO_TABLE)]
set rows   [split [string trim [read $stream]] \n]
close $stream

# ------------------------------------------------------------------------------
# Scan twins of the released layout
# ------------------------------------------------------------------------------
set swapped 0
foreach row $rows {
  lassign $row kind name master
  if {$kind ne "register"} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 162 "register $name is not in the new netlist" }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $connections { [$flop findITerm $pin] connect $net }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# ------------------------------------------------------------------------------
# Scan links and chain ends
# ------------------------------------------------------------------------------
foreach row $rows {
  lassign $row kind name master source
  if {$kind eq "register"} { [[$block findInst $name] findITerm SI] connect [source_net $source] }
}

# The RTL ties the scan outputs low, so each loses its tie cell.
foreach row $rows {
  lassign $row kind name source
  if {$kind ne "chain_end"} continue
  set bterm [$block findBTerm $name]
  set tied  [$bterm getNet]
  $bterm disconnect
  $bterm connect [source_net $source]
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $tied
  }
}

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
  }
}

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------
# A spare flop's clock is a leaf net of the tree, which the netlist names by
# its root port.
set spares 0
foreach row $rows {
  lassign $row kind name master pins
  if {$kind ne "spare"} continue
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net_name} $pins {
    if {[regexp {^clknet_.*_cfg_clk$} $net_name]} {
      set net_name cfg_clk
    } elseif {[regexp {^clknet_.*_clk$} $net_name]} {
      set net_name clk
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
    [$inst findITerm $pin] connect $net
  }
  incr spares
}

write_verilog $::env(ECO_NETLIST)
puts "\[stage\] ECO netlist: $swapped scan twins, $spares spares, $inverters inverted scan links"
