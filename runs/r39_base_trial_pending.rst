..
   ============================================================================
   r39_base_trial_pending.rst
   make signoff of the trial layout with its pending list
   ============================================================================

==========================================================================
r39 Trial layout of the next base with its pending list: SIGNOFF OPEN
==========================================================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran in the working tree at commit
cfb9ef3, which adds ``signoff/pending`` and the trial's picture to the tree of
run r36. The layout was not built again: the working tree's build held the
same layout (GDS 68b1c2dba451c61c..., that of run r36), and make redid no
stage. Both sign-off configurations and the project's scripts ran, with no
other sign-off beside them.

2 Result
========

::

   OPEN  rebuilt      1 of 4 items passed
   OPEN  record       16 of 18 items passed
   SIGNOFF OPEN echo_slice (not signed off): 30 passed; open: rebuilt, record;
                not applicable: antenna, levels
   OPEN  record       16 of 18 items passed
   SIGNOFF OPEN echo_slice-1250 (not signed off): 28 passed; open: record;
                not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN SHIFT PASS: 16 chains, 10040 flops
   RESET SIM PASS: every control output is known once the resets have acted
   TARGETS PASS  (941 ps and 800 ps)
   SPARES CHECK PASSED: 490 cells in 35 groups, reach 27.2 um
   VERSION CELLS PASS: version 0x30, 0 misses

Every item that failed in run r36 is on the pending list, and nothing else
failed, so both configurations end open rather than failed, and make
signoff exits 0. The figures equal those of run r36 (setup +183.1 ps at
941 ps and +42.1 ps at 800 ps at SS, hold +7.4 ps at FF, 52.5 mW and
58.8 mW). The trial is not signed off: SIGNOFF OPEN is not SIGNOFF PASS,
and the pending items close only when the next base is released with its
own views and record.
