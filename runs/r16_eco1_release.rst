..
   ============================================================================
   r16_eco1_release.rst
   Release run of echo_slice 1.1
   ============================================================================

==================================
r16 Release run of echo_slice 1.1
==================================

1 Run
=====

Commit b770084, which holds the figures that run r14 recorded, was cloned
afresh beside the locked limits, ``build/`` was linked to an empty folder, and
``make signoff RELEASE=1 SIGNOFF_JOBS=6`` ran once with an empty home folder.
It rebuilt the 1.0 layout, applied ECO 1, built the GDS and views of the
result, ran the whole sign-off of ``signoff/echo_slice_eco1.toml`` with the
release bars (``--release``), which judge the faults and the rebuilt views and
compare the figures with the record, and then the scan shift, four-state
reset and targets scripts. It took 43 minutes beside two DRC draws. The DEF
and GDS came out byte for byte those of r14 and of the draws of r15.

2 Result
========

The run ended in SIGNOFF PASS under the release bars, with nothing open and
the three scripts passing::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 5 s
   PASS  frozen       6 of 6 items passed, 281 s
   PASS  equiv        6 of 6 items passed, 1085 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 86 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS echo_slice-eco1: 32 passed; not applicable: antenna, levels
   SCAN SHIFT PASS: 16 chains, 10039 flops
   RESET SIM PASS: every control output is known once the resets have acted
   TARGETS PASS

Every figure equals that of r14 (setup +46.0 ps at SS, hold +9.6 ps at FF,
drop 0.940% and 0.908%, 51.9 mW, 1,352 cells added, 874 removed, 3,795 nets
rerouted), and the record check found all 18 recorded figures within their
bands.

3 Not checked
=============

As in r14: the DRC deck ran on the default draw of 57 windows (the further
draws are in r15), and the SRAM views are typical only.
