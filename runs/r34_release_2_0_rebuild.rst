..
   ============================================================================
   r34_release_2_0_rebuild.rst
   make release-2.0: release 2.0 rebuilt from its commit and signed off
   ============================================================================

==========================================================================
r34 Release 2.0 rebuilt from its commit: SIGNOFF PASS
==========================================================================

1 Run
=====

``make release-2.0 THREADS=6 SIGNOFF_JOBS=6`` ran in the working tree at
commit 272c5d1. It cloned commit 24432f4 into ``build/release-2.0/src`` and
ran that commit's own ``make signoff`` in an environment without this make's
variables. That make built the 2.0 layout, its views and picture, and the 1.1
layout from its commit for the frozen check, and signed 2.0 off at 941 ps and
at 800 ps with its own scripts after. The target then checked the lock for the
clone and compared its GDS with the one that runs r22, r23 and r26 built.

The first start of the run went beside the run of ``make release-2.1`` and
was stopped in its sign-off, so that one sign-off ran at a time. Its log was
overwritten by the second start, which began with the layout already built (the stages are redone only when
their inputs' content changes), and its sign-off ran with no other sign-off
beside it.

2 Result
========

::

   SIGNOFF PASS echo_slice: 30 passed; not applicable: lock, antenna, levels, record
   SIGNOFF PASS echo_slice-1250: 27 passed; not applicable: lock, frozen, antenna,
                rebuilt, levels, faults, record
   SCAN SHIFT PASS: 16 chains, 10039 flops
   RESET SIM PASS: every control output is known once the resets have acted
   TARGETS PASS  (941 ps and 800 ps)
   SPARES CHECK PASSED: 490 cells in 35 groups, reach 26.9 um
   LOCK PASS
   release 2.0: pass files: 0 of 1 locked files are missing or changed
   LOCK PASS
   release 2.0: GDS equal to the released one (a56d38b5b97ce82e...)
   release 2.0: every step passed

The frozen pins, pin order and outline equal those of 1.1 (frozen, 3 of 3),
the rebuilt views equal ``handoff/2.0`` (rebuilt, 4 of 4), and the eight
planted faults of 2.0 were caught (faults, 8 of 8). The figures are those of
run r22: setup +154.7 ps at 941 ps and +13.7 ps at 800 ps at SS, hold
+8.9 ps at FF, 52.7 mW and 58.9 mW, 39,780 cells synthesized.

The clone's own run has no locked files beside it, so its lock check was not
applicable there. The lock was then checked in two steps: the sign-off
command's lock check of the working tree passed, and the same check run in
the clone against a folder that holds the working tree's copy of the limits
passed too. The GDS (SHA-256 a56d38b5b97ce82e...) is byte for byte that of
runs r22, r23 and r26.
