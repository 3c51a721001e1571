   ============================================================================
   r49_tree_trial_compact.rst
   SRAM clock taps of the compact layout against the port hold budgets
   ============================================================================

=========================================================================
r49 SRAM clock taps of the compact layout and the port hold budgets
=========================================================================

1 Run
=====

Release 3.0 taps table 0's clock three levels above the leaf of its nearest
registers and the other SRAMs two levels up (specification, section 16.2).
Finding C4 of the design review asks for the taps of the compact layout to be
chosen on a tree trial, with the port budgets of the layout's own timing
views checked on the same build. Two trees were built on the first compact
floorplan (the base's grid, density 0.60), each routed and given its views
by ``make LAYOUT=compact views``, and judged by ``make LAYOUT=compact
liberty-budget liberty-budget-1250 LIBERTY_DIR=build/compact/flow/views``. The
SRAM lead and the hold into each SRAM's inputs were read by
``scripts/analysis/sram_lead.tcl`` in sessions of sign-off's libraries and
parasitics (sign-off run ``--only frozen,slack,clocks,electrical`` at 800 ps).
T1 was built twice: its lead and SRAM hold come from the first build, and
its views from the second, whose only change was the rounding of the north
pins' shift (down, where the first build rounded to the nearest track).

2 Result
========

================================ ============================ ============================
Figure                           T1: table 0 three levels up  T2: every SRAM two levels up
================================ ============================ ============================
Table 0 clock at FF              117.1 ps, 29.8 ps before the 24 ps later (two levels up,
                                 register mean (146.9 ps)     as the others)
Least SRAM lead, SS and FF       13.8, 6.0 ps (list)          reported by ``make derivative``
Hold into the SRAM inputs at FF  +10.3 ps (replica 1)         reported by ``make derivative``
Routed hold at FF, whole block   +8.8 ps                      +8.1 ps
Port hold margins, 941 ps views  sample -8.6, stream -18.1,   sample +8.8, stream +11.2,
                                 strobe -9.6, scan -11.0 ps   strobe +22.1, scan +7.6 ps
``make liberty-budget``          FAIL, 4 faults               PASS at both periods
================================ ============================ ============================

With table 0 tapped higher, its clock arrived about 24 ps before any register
at FF. The timing views give the chip the block's earliest clock sink, and the
port hold budgets count from it, so four input groups missed them. With every
SRAM two levels up, the budgets hold at both periods and hold into every SRAM
input keeps its margin, so the compact layout taps every SRAM two levels up
(``sram_clock_levels`` empty in its settings).

The trial of T1 on the final compact settings (run record r50) ended at
global routing with one edge over, so T1 was not judged there. The lead and
SRAM hold of the final layout are those of ``make derivative`` in the clean
run.
