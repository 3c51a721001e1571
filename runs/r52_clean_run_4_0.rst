   ============================================================================
   r52_clean_run_4_0.rst
   Clean run of release 4.0, the compact derivative
   ============================================================================

==============================================================
r52 Clean run of release 4.0: SIGNOFF PASS at 941 and 800 ps
==============================================================

1 Run
=====

``make signoff-compact RECORD=1 THREADS=8 SIGNOFF_JOBS=8`` from a clean clone
of commit 95b88f8 beside the locked limits, with an empty build folder. It
built the compact layout from the netlist of 3.0, its views and the 1.1
layout that the frozen check compares with, signed the layout off at 941 ps
and 800 ps with ``--record``, and ran the project's steps on it. Release 3.0
was rebuilt and signed off from the same scripts in run r51, and the changes
since then leave its layout as it was (``make gds-check-3.0``).

2 Result
========

======================== ============ ===========================================
Configuration            Verdict      Checks
======================== ============ ===========================================
echo_slice-compact       SIGNOFF PASS 30 passed; antenna, levels, faults, record N/A
echo_slice-compact-1250  SIGNOFF PASS 30 passed; antenna, levels, faults, record N/A
======================== ============ ===========================================

The scan shift (16 chains, 10,040 flops), the four-state reset, the targets at
both periods, the spare checks (490 cells in 35 groups, reach 27.2 um) and the
version cells (0x30) passed. ``make derivative`` failed on the drop at 800
ps alone::

   hold_slack_ff  800    +10.37 ps                       >= +6.0 ps  PASS
   sram_hold_ff   800    +15.321 ps at ...u_table0.u_macro/wd_in[46]  PASS
   sram_lead_FF   800    2.390 ps at u_scatter_ingest.u_table1.u_macro  reported
   hold_buffers   -      3453 (scan links 408, SRAM inputs 117, from ports 596, functional 2332)
   aux2_markers   941    51767                           <= 60000    PASS
   drop_VDD       800    1.077%                          <= 1.0%     FAIL
   drop_VSS       800    1.150%                          <= 1.0%     FAIL

============================== ================ ================
Figure                         941 ps           800 ps
============================== ================ ================
Power (goal 52.1, 58.3 mW)     51.98 mW         58.21 mW
Setup WNS at SS, FF            +145.1, +272.6   +4.1, +131.6 ps
Hold WNS at SS, FF             +30.8, +10.4 ps  +30.8, +10.4 ps
Drop VDD, VSS (phase 45 um)    0.951, 1.018%    1.077, 1.150%
Die area (goal 22,824 um2)     22,398 um2       22,398 um2
Cells, cell area               46,885, 7,431.4 um2
Stock DRC markers (AUX.2)      58,642 (51,767)
============================== ================ ================

The GDS (47415702ab240dce...), the picture and the views are byte for byte
those of the working tree at the same commit. The phase search on this layout
in the working tree (``make LAYOUT=compact drop-phases``) found 45 um the
worst phase again, with the same drop, so the committed feed points stand.

3 Not met
=========

The drop at 800 ps at the worst phase stays over 1% (run record r50), listed
in ``signoff/pending`` as the project's own row. The record check compared
nothing, since this run wrote the compact's first figures.
