# ==============================================================================
# picture.tcl    PNG of a placed DEF
# ==============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The supply straps and the cells' own metal would hide the placement, so this
# session drops the straps and draws only the pin layers. Nothing is written
# back.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}

# PICTURE_ONLY, a list of patterns of instance names, keeps those cells and
# the macros and takes the other cells out, to show where a set of cells
# stands, such as the spare groups. Highlights need the full GUI, so they
# cannot serve here. PICTURE_NETS, a list of net names, keeps the wires of
# those nets alone and takes the macros out too, for a picture of a change
# that is laid over the whole layout afterwards.
set keep_cells [expr {[info exists ::env(PICTURE_ONLY)] ? $::env(PICTURE_ONLY) : ""}]
set keep_nets  [expr {[info exists ::env(PICTURE_NETS)] ? $::env(PICTURE_NETS) : ""}]
proc kept {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
if {$keep_cells ne ""} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {($keep_nets ne "" || ![[$inst getMaster] isBlock]) && ![kept [$inst getName] $keep_cells]} {
      odb::dbInst_destroy $inst
    }
  }
}
if {$keep_nets ne ""} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" && [$net getName] ni $keep_nets} { odb::dbWire_destroy [$net getWire] }
  }
}

set hidden {M1 M2 M3 M4 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8}
if {$keep_nets ne ""} { set hidden {M8 M9 V7 V8} }
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/Pins false}

# Rows are 0.27 um high; at a coarser scale the cells are not drawn.
save_image -resolution 0.27 {*}$options $::env(PICTURE_PNG)
