# ==============================================================================
# stage_cells.tcl    cells and masters of one stage database
# ==============================================================================

read_db $::env(STAGE_ODB)

set out [open $::env(STAGE_CELLS) w]
puts $out "instance\tmaster\twidth_um\theight_um"
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  puts $out [format "%s\t%s\t%.4f\t%.4f" [$inst getName] [$master getName] \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
close $out
puts "STAGE CELLS [llength [[ord::get_db_block] getInsts]]"
