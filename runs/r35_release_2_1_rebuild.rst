..
   ============================================================================
   r35_release_2_1_rebuild.rst
   make release-2.1: release 2.1 rebuilt from its commit and signed off
   ============================================================================

==========================================================================
r35 Release 2.1 rebuilt from its commit: SIGNOFF PASS
==========================================================================

1 Run
=====

``make release-2.1 THREADS=6 SIGNOFF_JOBS=6`` ran in the working tree at
commit 272c5d1. It cloned commit 96f0155 into ``build/release-2.1/src`` and
ran that commit's own ``make signoff``: the 2.0 layout, the patched copy of
the sources, the metal-only ECO stage of 2.1, its GDS, views and picture, and
both sign-off configurations of 2.1, followed by its own scripts (slack of the
changed registers, scan shift, four-state reset, targets at both periods and
the spare check). The target then checked the lock for the clone and compared
the ECO GDS with the one that runs r28 to r30 and r32 built.

The first start of the run went beside that of ``make release-2.0`` and was
stopped in its sign-off, so that one sign-off ran at a time. Its log was
overwritten by the second start, which began after run r34 had ended, with
the layouts already built.

2 Result
========

::

   SIGNOFF PASS echo_slice-eco2: 30 passed; not applicable: lock, antenna, levels, record
   SIGNOFF PASS echo_slice-eco2-1250: 27 passed; not applicable: lock, frozen, antenna,
                rebuilt, levels, faults, record
   SCAN SHIFT PASS: 16 chains, 10039 flops
   RESET SIM PASS: every control output is known once the resets have acted
   TARGETS PASS  (941 ps and 800 ps)
   SPARES CHECK PASSED: 490 cells in 35 groups, reach 26.9 um
   release 2.1: pass files: 0 of 1 locked files are missing or changed
   LOCK PASS
   release 2.1: GDS equal to the released one (5e348cff5248033a...)
   release 2.1: every step passed

The frozen base layers, pins, pin order and outline equal those of the 2.0
layout (frozen, 4 of 4), the goals of 2.1 hold (no cell added, removed,
resized or moved, 32 nets rerouted), the rebuilt views equal ``handoff/2.1``
(rebuilt, 4 of 4) and the ten planted faults were caught (faults, 10 of 10).
The figures are those of run r30: setup +154.7 ps at 941 ps and +13.7 ps at
800 ps at SS, hold +8.9 ps at FF, 52.7 mW and 59.3 mW. The changed registers
keep the slack of run r30 (``in_valid`` +29.5 ps at 800 ps, ``in_last``
+25.4 ps of hold at FF).

The lock was checked as in run r34: the working tree's lock check passed, and
the same check in the clone, against the working tree's copy of the limits,
passed. The ECO GDS (SHA-256 5e348cff5248033a...) is byte for byte that of
runs r28 to r30 and r32.
