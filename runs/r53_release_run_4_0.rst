   ============================================================================
   r53_release_run_4_0.rst
   Release run of release 4.0 under the release bars
   ============================================================================

===================================================================
r53 Release run of release 4.0: SIGNOFF PASS under the release bars
===================================================================

1 Run
=====

``make signoff-compact RELEASE=1 THREADS=8 SIGNOFF_JOBS=8`` from a clean clone
of commit 8f9eae6, which holds the record of the clean run r52, beside the
locked limits, with an empty build folder.

2 Result
========

======================== ============ =====================================
Configuration            Verdict      Checks
======================== ============ =====================================
echo_slice-compact       SIGNOFF PASS 31 passed, the record 18 of 18
echo_slice-compact-1250  SIGNOFF PASS 31 passed, the record 18 of 18
======================== ============ =====================================

The GDS is byte for byte that of run r52 (47415702ab240dce...). The scan
shift, four-state reset, targets, spare and version-cell steps passed again,
and ``make derivative`` failed on the drop at 800 ps alone, as in run r52.
The pending list holds no sign-off item of the compact; its one own row is
that drop.
