..
   ============================================================================
   r04_whole_signoff.rst
   Whole sign-off run on the mended layout
   ============================================================================

=======================================
r04 Whole sign-off on the mended layout
=======================================

1 Run
=====

After the fixes of r03 (unread register-port data bits listed, a clock buffer
for each scatterer-table SRAM, thinner via arrays from M6 to M9), the layout
was rebuilt by ``make gds views`` and the whole sign-off ran once with
``--record``: ``signoff run signoff/echo_slice.toml -j 4 --record``, 44
minutes.

2 Result
========

Every check that judges the design passed: 28 passed and five were not
applicable (frozen, antenna, rebuilt, levels, faults). The verdict was SIGNOFF
FAIL on one item, because the pending row for ``record`` had nothing left
under it once the run wrote ``runs/signoff.csv``::

   FAIL  record       0 of 1 items passed, 0 s
         fail pending/run: nothing fails under the pending row echo_slice:record:run: remove the row
   SIGNOFF FAIL echo_slice (not signed off): 28 passed; failed: record

The row was removed and ``runs/signoff.csv`` committed. A check of ``record``
alone cannot run, since it compares the figures of the same run, so the
verdict of a whole run with both in place is that of r05.

The table below gives the main figures.

=================================== ==================================
Figure                              Value
=================================== ==================================
Setup WNS at SS, TNS                +102.7 ps, 0
Hold WNS at FF, at SS               +6.5 ps, +20.3 ps
Clock latency, skew, slew           232 ps, 27.6 ps, 28.9 ps
Placed cells, utilization           51,710, 51.7%
DRC markers beyond stock, router    0 (57 of 285 windows), 0
Static drop, VDD and VSS            1.87%, 1.51% (limit 2%)
Power on the workload               57.4 mW, of which 34.0 mW macros
Coverage, lines and branches        99.8%, 99.6%
Mutants, all and control            30 of 30, 19 of 20
Bench figures                       sort 1,803, latency 26 and 4
=================================== ==================================

3 Not met and not checked
=========================

The drop meets the limit but not the grid's design aim of 1% (R9). The worst
point on VDD lies at scatterer table 0 (13.1 mV) and on VSS at replica 0
(10.6 mV). It stays in ``signoff/pending`` under the project's own key.

The SRAM timing views are typical only, so paths that touch them are
estimates, and the macros' power is the specification's per-macro figure.
The kit's DRC deck ran on 57 of the die's 285 windows.

4 Run r05
=========

With the row removed and ``runs/signoff.csv`` committed, the whole run was
made again on the same layout, without ``--record``. It ended in SIGNOFF PASS,
with 29 checks passed and five not applicable, and the same figures as above.
The project's scan shift, four-state reset and targets scripts passed on the
same layout.
