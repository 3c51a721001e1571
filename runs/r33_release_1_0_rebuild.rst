..
   ============================================================================
   r33_release_1_0_rebuild.rst
   make release-1.0: release 1.0 rebuilt from its commit and signed off
   ============================================================================

==========================================================================
r33 Release 1.0 rebuilt from its commit: SIGNOFF PASS
==========================================================================

1 Run
=====

Commit 0ced648's tree was cloned into ``/work/r33`` with an empty
``build/``, and ``make release-1.0 THREADS=8`` ran there. It cloned commit
c5f663c into ``build/release-1.0/src`` and ran that commit's own ``make
signoff`` in an environment without this make's variables. The clone of 1.0
lies inside the build folder, so its lock check has nothing to compare. The
run took 24 minutes, and no other run went beside it.

2 Result
========

::

   SIGNOFF PASS echo_slice: 29 passed; not applicable: lock, frozen, antenna, levels, record
   SCAN SHIFT PASS: 16 chains, 10036 flops
   RESET SIM PASS: every control output is known once the resets have acted

The rebuilt views equal the committed ``handoff/1.0`` (rebuilt 4 of 4), the
faults of 1.0 were caught (6 of 6), and the figures are those of run r09:
setup +46.3 ps at SS, hold +9.6 ps at FF, 56.2 mW, drop 0.979% and 0.947%,
46,637 cells. No GDS hash of 1.0 was recorded before, so the GDS
(fb5e6470e2fbe4e6...) is compared through the views and figures only.
