# ==============================================================================
# eco_moves_start_cell.tcl    bad ECO edit that moves a released cell
# ==============================================================================

# Sourced by the ECO stage after legalization: a register of the released
# layout is moved by one site, which the stage must refuse.
set flop [dict get $registers u_range_sort.read_valid]
lassign [$flop getLocation] x y
$flop setLocation [expr {$x + 216}] $y
