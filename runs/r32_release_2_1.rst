..
   ============================================================================
   r32_release_2_1.rst
   Release run of 2.1: make signoff RELEASE=1 from a clean checkout
   ============================================================================

==========================================================================
r32 Release run of 2.1: SIGNOFF PASS under the release bars at both periods
==========================================================================

1 Run
=====

Commit 96f0155, which holds the record of run r30, was cloned beside the
locked limits into ``/work/r32``, with an empty ``build/``, and ``make
signoff RELEASE=1 SIGNOFF_JOBS=8`` ran there, which passes ``--release`` to
both configurations. It built the 2.0 layout and the ECO as r30 did, ran the
main configuration (about 24 minutes) and the second (about 17 minutes), and
the project's steps. The whole run took 47 minutes, beside a run of CI's
steps in another clone.

The ECO layout is byte for byte that of runs r28 to r30 (GDS
5e348cff5248033a..., DEF 35d23fcce3e39bf0...), and so is the picture.

2 Result
========

::

   SIGNOFF PASS echo_slice-eco2: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS echo_slice-eco2-1250: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults
   SCAN SHIFT PASS: 16 chains, 10039 flops
   PASS zero u_csr_port.ctrl_head  0 after both resets acted
   PASS zero u_scatter_ingest.draining  0 after both resets acted
   RESET SIM PASS: every control output is known once the resets have acted
   TARGETS PASS (941 ps and 800 ps)
   SPARES CHECK PASSED: 490 cells in 35 groups, reach 26.9 um

In each configuration the record check compared the run's figures with
``runs/signoff.csv`` and found all 18 items within their bounds, and every
check that is open below the release bars passed. The figures, the slack of
the changed registers and the DRC default draw (131,142 stock markers, none
judged) are those of run r30.
