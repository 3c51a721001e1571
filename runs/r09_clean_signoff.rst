..
   ============================================================================
   r09_clean_signoff.rst
   Whole sign-off of the released layout from a clean checkout
   ============================================================================

=====================================================
r09 Whole sign-off of the released layout, clean
=====================================================

1 Run
=====

Commit 5e56cee was cloned afresh, ``build/`` was linked to an empty folder,
and ``make signoff SIGNOFF_JOBS=6 THREADS=8`` ran once with an empty home
folder. It synthesized the RTL, ran every layout stage to the GDS, the ECO
stage among them, wrote the views and the picture, ran the whole sign-off with
``--record``, and then the scan shift, four-state reset and targets scripts.
It took 43 minutes. The DEF and GDS that it built are byte for byte those of
the working build at the same commit, on which the DRC draws of run r10 ran.

An earlier try on commit 81b85be stopped at once, because the sign-off command
refuses ``--record`` and ``--release`` in one run. ``make signoff`` now
records, and ``RELEASE=1`` applies the release bars instead (run r11).

2 Result
========

The run ended in SIGNOFF PASS, and the three scripts passed::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 354 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS echo_slice: 29 passed; not applicable: lock, frozen, antenna, levels, record
   SCAN SHIFT PASS: 16 chains, 10036 flops
   RESET SIM PASS: every control output is known once the resets have acted
   TARGETS PASS

The table below gives the main figures against those of r04, the last whole
run on the earlier layout.

=================================== =================== ===================
Figure                              r04                 r09
=================================== =================== ===================
Setup WNS at SS                     +102.7 ps           +46.3 ps
Hold WNS at FF, at SS               +6.5 ps, +20.3 ps   +9.6 ps, +20.6 ps
clk mean insertion at SS, FF        231.6 ps, 136.0 ps  211.9 ps, 125.9 ps
clk skew at SS                      27.6 ps             23.6 ps
cfg_clk mean insertion at SS, FF    73.2 ps, 43.3 ps    63.8 ps, 36.5 ps
Clock slew at TT                    28.9 ps             23.3 ps
Static drop, VDD                    1.87% (13.1 mV)     0.979% (6.85 mV)
Static drop, VSS                    1.51% (10.6 mV)     0.947% (6.63 mV)
Placed cells, utilization           51,710, 51.7%       46,637, 49.8%
Hold buffers                        8,581               3,508
SLVT share                          11.1%               6.8%
Power on the workload               57.4 mW             56.2 mW
Die                                 26,851.9 um2        26,851.9 um2
DRC markers beyond stock blocks     0                   0
Coverage, lines and branches        99.8%, 99.6%        99.8%, 99.6%
Mutants, all and control            30 of 30, 19 of 20  30 of 30, 19 of 20
=================================== =================== ===================

The hold buffers of the released layout, counted by
``scripts/hold_buffers.tcl`` on the final database, are 358 on scan links,
255 at SRAM inputs, 470 from input ports and 2,425 on other functional paths
(264.1 um2). Of these, 903 were added by the ECO stage (run r08). Both drop
peaks lie at the list SRAM (``u_range_sort.u_list.u_macro``).

3 Not checked
=============

- The lock check was not applicable: the clone lay where no locked files
  stand beside it. Run r11 ran from a clone that has them.
- The DRC deck ran on 57 of the die's 285 windows in this run; run r10 draws
  more.
- The rtl check is not a full proof: 685 of 30,945 compare points (the lanes'
  split products) rest on 20,000 random cycles.
- The SRAM timing views are typical only, and their power is the stated
  figure, so SRAM paths, power and drop are estimates.
