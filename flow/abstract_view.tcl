# ==============================================================================
# abstract_view.tcl    LEF abstract of the routed block
# ==============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_db $::env(VIEW_ODB)

# Each layer that the block uses is closed over the whole die, so a parent
# sees no gap that the block's own wires fill.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
