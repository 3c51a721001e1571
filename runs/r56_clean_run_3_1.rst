   ============================================================================
   r56_clean_run_3_1.rst
   Clean run of releases 3.1 and 4.1 at commit 324e5d6
   ============================================================================

===========================================================
r56 Clean run of the ECO layouts: 4.1 signs off, 3.1 OPEN
===========================================================

1 Run
=====

``make signoff RECORD=1 THREADS=8 SIGNOFF_JOBS=8`` from a clean clone of
commit 324e5d6 beside the locked limits, with an empty build folder. It
synthesized the RTL of 3.1, built the layouts of 3.0 and 4.0 from commit
e2af36d in clones of its own, took the change into each by the RTL ECO, and
signed each layout off at 941 and 800 ps. The project's own steps followed on
each layout.

2 Result
========

======================== =============== =========================================================
Configuration            Verdict         Open or failed
======================== =============== =========================================================
echo_slice               SIGNOFF OPEN    goals: 3.0's power, logic power and cell area (pending)
echo_slice-1250          SIGNOFF OPEN    goals: the same
echo_slice-compact       SIGNOFF PASS    none, 30 checks passed
echo_slice-compact-1250  SIGNOFF PASS    none, 30 checks passed
======================== =============== =========================================================

The base passed 30 checks at 941 ps and 27 at 800 ps, the planted faults
among them (11 of 11). Both ECO stages removed one cell, added four and moved
four pins of kept cells, and detailed routing left no violation::

   [stage] RTL ECO: 1 version bits, 1 cells removed, 4 added, 4 pins of kept cells moved, of 49255
   [stage] RTL ECO: 1 version bits, 1 cells removed, 4 added, 4 pins of kept cells moved, of 49668

============================= ================= ================= ================= =================
Figure                        3.1, 941 ps       3.1, 800 ps       4.1, 941 ps       4.1, 800 ps
============================= ================= ================= ================= =================
Power                         52.024 mW         58.267 mW         51.980 mW         58.210 mW
Logic power                   18.039 mW         21.248 mW         -                 -
Setup WNS at SS               +149.2 ps         +8.2 ps           +145.1 ps         +4.1 ps
Hold WNS at FF                +6.2 ps           +6.2 ps           +9.6 ps           +9.6 ps
Cell area without taps        7,383.2 um2       7,383.2 um2       7,431.6 um2       7,431.6 um2
============================= ================= ================= ================= =================

On both layouts the scan shift (16 chains, 10,040 flops), the four-state
reset, the targets at both periods, the spares (490 in 35 groups, reach
27.2 um, unchanged from the placement of 3.0 and 4.0) and the version cells
(0x31) passed. ``make recovery`` failed on 13 of its 16 lines, as in run
r51, with hold at FF at +6.22 ps against +6.0 ps. ``make derivative`` failed on the drop at 800 ps
alone (1.077% and 1.150%, as in run r52). It read hold into every SRAM input
at FF of +10.32 ps, at ``wd_in[46]`` of table 0, against +15.3 ps in 4.0, and
the SRAM lead, hold buffers (3,453), SLVT share (11.97%) and AUX.2 markers
(51,767) of 4.0.

The base GDS is c4b834492ec1..., the compact GDS fc337692f788...; both equal those
of the working tree's builds, on which ``make equiv-final`` proved the final
netlists equal to the RTL of 3.1 and ``make equiv-final-bad`` told the RTL
of commit e2af36d apart. The run predates that step.

3 Not checked
=============

The release bars were applied in run r57 (4.1 only). Equivalence of the final
netlists is not part of this run, for the reason above. The DRC deck drew its
default windows only.
