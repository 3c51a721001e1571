# ==============================================================================
# 4_scan_swap.tcl    flops to scan flops, clock gates to scan enable
# ==============================================================================

source flow/common.tcl
open_stage 3_pdn

set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------------------
# The kit has no scan replacement, so each flop is rebuilt as its scan twin under
# the same name and on the same nets. SDFH has only QN and stores D inverted as
# DFFHQN does, so the function is unchanged and the chains invert at each stage.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set twin ""
  foreach {plain scan} $scan_twins {
    if {[string match "${plain}_*" $name]} { set twin [string map [list $plain $scan] $name] }
  }
  if {$twin eq ""} continue

  set instance_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $instance_name]
  foreach {pin net} $connections { [$flop findITerm $pin] connect $net }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# Gates that synthesis added have their test enable tied low. All of them must
# open in shift, so every test enable goes to scan_en.
set regated 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr regated
}

# Tie cells left without loads go.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
    break
  }
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# No register may stay outside the scan: every flop is now a scan flop.
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  foreach family {DFF* DHL* DLL* SDFL*} {
    if {[string match $family $name]} { utl::error FLW 40 "[$inst getName] ($name) has no scan twin" }
  }
}

# Scan inputs stay open until the chains are stitched after placement, so the
# constraint check waits for that. Here every flop must still have its clock.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq "NULL"} {
    utl::error FLW 41 "[$inst getName] lost its clock in the swap"
  }
}

global_connect
puts "\[stage\] $swapped flops swapped to scan flops, $regated clock gates moved to scan_en"
report_stage 4_scan_swap
save_stage 4_scan_swap
