# ==============================================================================
# mode_view.tcl    constraints of one mode, as timed on the routed block
# ==============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib $::env(LIB_FILES_TYPICAL) { read_liberty $lib }
read_db $::env(VIEW_ODB)

# The port budgets are written against the register that this tree puts
# nearest the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
read_spef $::env(VIEW_SPEF)
write_sdc $::env(VIEW_SDC)
