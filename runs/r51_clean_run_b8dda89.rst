   ============================================================================
   r51_clean_run_b8dda89.rst
   Clean run of releases 3.0 and 4.0 at commit b8dda89
   ============================================================================

==============================================================
r51 Clean run of both layouts: setup at 800 ps missed by 3.9 ps
==============================================================

1 Run
=====

``make signoff RECORD=1 THREADS=8 SIGNOFF_JOBS=8`` from a clean clone of
commit b8dda89 beside the locked limits, with an empty build folder. It built
release 3.0's layout and the compact layout of release 4.0 from one netlist,
and signed each off at 941 and 800 ps.

2 Result
========

======================== =============== =========================================================
Configuration            Verdict         Open or failed
======================== =============== =========================================================
echo_slice               SIGNOFF OPEN    goals (3.0's power, logic power and cell area, pending)
echo_slice-1250          SIGNOFF OPEN    goals (the same)
echo_slice-compact       SIGNOFF PASS    none, 30 checks passed
echo_slice-compact-1250  SIGNOFF FAIL    slack: setup at SS -3.9 ps, one of 20,730 endpoints
======================== =============== =========================================================

Release 3.0's GDS equals that of run r44 byte for byte (``make
gds-check-3.0``). Its scan shift, reset, targets, spare and version-cell steps
passed; ``make recovery`` failed on 13 of its 16 lines, two more than in run
r44, since the drop at its worst phase is 1.154% and 1.202%.

On the compact layout the same steps passed, the spare reach is 27.2 um, and
``make derivative`` failed on the drop at 800 ps alone (1.078% and 1.150%). It
gave hold at FF of +10.37 ps, +15.3 ps into the SRAM inputs, 3,454 hold
buffers, 11.97% SLVT and 51,767 stock AUX.2 markers. Power was 51.98 mW at
941 ps and 58.21 mW at 800 ps.

The failing path at 800 ps::

   Startpoint: scat_data[17] (input port clocked by clk)
   Endpoint: u_scatter_ingest.in_data[17]$_DFFE_PP_
     1    0.5275    0.0090    0.0215    0.7705 ^ hold7365/Y (BUFx2_ASAP7_75t_L)
     1    0.7240    0.0210    0.0336    0.8041 ^ hold6611/Y (HB2xp67_ASAP7_75t_L)
     1    9.2723    0.1767    0.1195    0.9236 ^ input4294/Y (HB3xp67_ASAP7_75t_L)
   fail setup/func/SS: -0.003939 ns (at least 0)

3 Cause and fix
===============

Hold repair had made the port buffer of ``scat_data[17]`` a delay cell, which
drives 9.3 fF of wire to its register. The routed repair saw +2.6 ps on the
path and left it. The compact's routed repair now keeps 7 ps of setup slack,
which hold repair may not spend (run record r50), and the clean run r52
signs the compact layout off again. Release 3.0 keeps no margin, and its GDS
is unchanged.
