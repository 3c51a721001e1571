..
   ============================================================================
   r29_first_clean_run_2_1.rst
   First make signoff of release 2.1 from a clean checkout
   ============================================================================

============================================================================
r29 First clean run of release 2.1: SIGNOFF FAIL on the number of bench runs
============================================================================

1 Run
=====

Commit 54505d2 was cloned beside the locked limits into ``/work/r29``, with
an empty ``build/``, and ``make signoff SIGNOFF_JOBS=8`` ran there with
``--record``. It built the 2.0 layout, the patched copy, its synthesis and
the ECO stage, the GDS, views and picture of the ECO layout, and ran both
configurations of 2.1 and the project's steps. The ECO layout came out byte
for byte that of the working build of run r28 (GDS 5e348cff5248033a..., DEF
and picture equal). The run took 49 minutes.

2 Result
========

::

   SIGNOFF FAIL echo_slice-eco2 (not signed off): 30 passed; failed: design;
                not applicable: antenna, levels, record
   SIGNOFF FAIL echo_slice-eco2-1250 (not signed off): 27 passed; failed: design;
                not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  design       13 of 14 items passed
           fail bench/runs: 13 runs (at most 12)

Every other check passed in both configurations, among them lock, frozen
(base layers, pins, pin order and outline against the 2.0 layout), goals (no
cell added, removed, resized or moved, 32 nets rerouted against a bound of
200), equiv against the synthesis of the patched RTL, rtl, faults (10 of 10),
mutants, rebuilt (4 of 4 against ``handoff/2.1``), drc, lvs and the bench at
800 ps with ``cfg_clk`` at 10 ns (17 of 17 items). The scan shift, the
four-state reset with its check of ``ctrl_head`` and ``draining``, the
targets at both periods and the spare check with its 13 used spares passed.

The sign-off command takes at most 12 runs of the main bench, and the
patched ``design.json`` listed 13. It now lists the two new slice runs in
place of the second random run, which ``make bench`` and CI still run
(commit 6256e82). The figures of this run were recorded by the failing runs
and are not committed; the next clean run records them again.
