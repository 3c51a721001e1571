..
   ============================================================================
   r14_eco1_clean_signoff.rst
   Whole sign-off of the ECO 1 layout from a clean checkout
   ============================================================================

===================================================
r14 Whole sign-off of the ECO 1 layout, clean clone
===================================================

1 Runs
======

Each attempt cloned the commit afresh beside the locked limits, linked
``build/`` to an empty folder and ran ``make signoff SIGNOFF_JOBS=6`` with an
empty home folder. That rebuilds the 1.0 layout to its GDS, applies ECO 1 to
it, builds the GDS, views and picture of the result, runs the whole sign-off
of ``signoff/echo_slice_eco1.toml`` with ``--record``, and then the scan
shift, four-state reset and targets scripts on the ECO layout.

The first attempt (commit dc23114) failed electrical::

   FAIL  electrical   12 of 13 items passed, 632 s
           fail port_buffers: 13 ports meet logic with no buffer or pad between: csr_addr[0], csr_addr[1], ...

The copied cones took input ports from the port net itself. The ECO stage
now takes the output of the port's own buffer (commit f5e6330), and the views
of 1.1 were written again (commit 40e29ab). The DRC of that attempt was ended
by hand and did not run. Every other check passed, the two faults among them.

2 Result
========

The run from commit 40e29ab ended in SIGNOFF PASS, and the three scripts
passed. It took 56 minutes beside three DRC draws::

   PASS  frozen       6 of 6 items passed, 396 s
   PASS  equiv        6 of 6 items passed, 457 s
   PASS  rtl          7 of 7 items passed, 2172 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 119 s
   SIGNOFF PASS echo_slice-eco1: 31 passed; not applicable: antenna, levels, record
   SCAN SHIFT PASS: 16 chains, 10039 flops
   RESET SIM PASS: every control output is known once the resets have acted
   TARGETS PASS

The table below sets the figures beside those of release 1.0 (run r09).

=============================== ================= =================
Figure                          1.0 (r09)         1.1 (r14)
=============================== ================= =================
setup WNS SS, FF (ps)           +46.3, +269.7     +46.0, +269.1
hold WNS SS, FF (ps)            +20.6, +9.6       +24.5, +9.6
static drop VDD, VSS            0.979%, 0.947%    0.940%, 0.908%
power on the workload (mW)      56.2              51.9
cells synthesized, placed       40,316, 46,637    41,017, 47,115
registers                       10,036            10,039
worst T_sort (cycles)           1,803             1,803
cells added, removed            (none)            1,352, 874
cells resized, moved            (none)            70, 0
nets rerouted                   (none)            3,795
DRC, default draw               0                 0
coverage lines, branches        99.8%, 99.6%      99.8%, 99.6%
mutants all, control            30 of 30, 19/20   30 of 30, 19/20
=============================== ================= =================

The worst setup path is still in the lane multipliers, which the ECO did not
touch; the ECO's own paths kept at least 37.8 ps at SS on the stage's
extraction. The drop fell with the layout's lower power: the workload run is
longer now (42,613 ns against 18,053 ns), since it holds the F1 search with
its idle stretches, so the mean power is lower and is not comparable with
1.0's. The rebuilt views equal those committed in ``handoff/1.1``. The GDS
and the DEF are byte for byte those of the working build on which the DRC
draws of run r15 run. The surviving control mutant is the one of 1.0
(``start_send`` stuck at 1).

The hold buffers, counted by ``scripts/hold_buffers.tcl`` on the final layout
of the working build, by the pins they serve:

=============== ===== =====
Class           1.0   1.1
=============== ===== =====
scan links      358   367
SRAM inputs     255   268
from ports      470   476
functional      2,425 2,438
total           3,508 3,549
=============== ===== =====

3 Not checked
=============

The sign-off runs the DRC deck on 57 of the 285 windows; further draws are in
run r15. The SRAM views are typical only, so SRAM paths, macro power and the
drop remain estimates.
