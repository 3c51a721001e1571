..
   ============================================================================
   r11_release.rst
   Release run of echo_slice 1.0
   ============================================================================

==================================
r11 Release run of echo_slice 1.0
==================================

1 Run
=====

Commit 60c085c, which holds the figures that run r09 recorded, was cloned
afresh beside the locked limits, ``build/`` was linked to an empty folder, and
``make signoff RELEASE=1 SIGNOFF_JOBS=6 THREADS=8`` ran once with an empty
home folder. It rebuilt the block to the GDS and the views, ran the whole
sign-off with the release bars (``--release``), which judge the faults and
the rebuilt views and compare the figures with the record, and then the scan
shift, four-state reset and targets scripts. It took 44 minutes. The DEF and
GDS came out byte for byte those of r09 and of the DRC draws of r10.

2 Result
========

The run ended in SIGNOFF PASS under the release bars, with nothing open and
the three scripts passing::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 348 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS echo_slice: 31 passed; not applicable: frozen, antenna, levels
   SCAN SHIFT PASS: 16 chains, 10036 flops
   RESET SIM PASS: every control output is known once the resets have acted
   TARGETS PASS

Every figure equals that of r09 (setup +46.3 ps at SS, hold +9.6 ps at FF,
drop 0.979% and 0.947%, 56.2 mW, 46,637 cells), and the record check found
all 18 within its 2%. At a release, coverage and mutants count the design's
own bench alone, without the chain bench, and gave the same 99.8% and 99.6%,
30 of 30 and 19 of 20. The hand-off views that it rebuilt equal the committed
ones in ``handoff/``.

3 Not checked
=============

- The DRC deck ran on the default draw of 57 of 285 windows; run r10 adds
  seven more draws.
- The rtl check is not a full proof: 685 of 30,945 compare points rest on
  random cycles, as in r09.
- SRAM paths, macro power and the drop are estimates, since the SRAM views are
  typical only and their power is the stated figure.
