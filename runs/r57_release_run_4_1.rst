   ============================================================================
   r57_release_run_4_1.rst
   Release run of release 4.1 at commit c38b9a1
   ============================================================================

===========================================================
r57 Release run of 4.1: SIGNOFF PASS under the release bars
===========================================================

1 Run
=====

``make signoff-compact RELEASE=1 THREADS=8 SIGNOFF_JOBS=8`` from a clean
clone of commit c38b9a1, which holds the record of run r56, beside the locked
limits, with an empty build folder. It built release 4.0's layout from commit
e2af36d, took the RTL change in by the ECO stage, and signed the layout off
at 941 and 800 ps under the release bars. The project's own steps followed,
``make equiv-final`` among them for the first time in a clean run.

2 Result
========

======================== =============== =========================================================
Configuration            Verdict         Open or failed
======================== =============== =========================================================
echo_slice-compact       SIGNOFF PASS    none, 31 checks passed, the record 18 of 18
echo_slice-compact-1250  SIGNOFF PASS    none, 31 checks passed, the record 18 of 18
======================== =============== =========================================================

The GDS is that of run r56 byte for byte (fc337692f788...). Power was
51.98 mW at 941 ps and 58.21 mW at 800 ps, setup at SS +145.1 ps and
+4.1 ps, hold at FF +9.6 ps. The scan shift, reset, targets at both periods,
spares (reach 27.2 um) and version cells (0x31) passed, and so did the proof
of the final netlist against the RTL of 3.1 (exit 0).

``make derivative`` failed on the drop at 800 ps alone (1.077% and 1.150%),
as in runs r52 and r56.

3 Not checked
=============

Release 3.1 had no release run: it stays OPEN on the goals of 3.0, which the
release bars do not accept as open (run r45 for 3.0). ``make release-4.0``
and ``make release-3.0`` ran in the working tree after this run (runs r58
and r59 in the run table).
