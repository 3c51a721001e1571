# ==============================================================================
# timing_view.tcl    Liberty view of the routed block at one corner
# ==============================================================================

# Each corner is written in a session of its own, since with several loaded
# every view takes the slow clock-to-output. The constraints come without
# set_driving_cell, which would otherwise count the port's driver into every
# arc of the view.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib $::env(VIEW_LIB_FILES) { read_liberty $lib }
read_db $::env(VIEW_ODB)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name $::env(DESIGN_TOP)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN_TOP) $::env(VIEW_LIB)
