..
   ============================================================================
   r27_eco2_tests.rst
   The new cases of release 2.1 on the 2.0 RTL and on the patched RTL
   ============================================================================

==========================================================================
r27 Cases of ECO 2: failing on 2.0, passing on 2.1
==========================================================================

1 Run
=====

The model and testbench patch ``eco/eco2_tests.patch`` was applied to two
copies of the sources, one with the 2.0 RTL and one after
``eco/eco2_rtl.patch`` as committed in 0477d53, and every run of the main and
chain benches was made in each, in Verilator at 941 ps (``make bench``), at
800 ps with ``cfg_clk`` at 10 ns (``make bench-1250``) and at 9.2 ns (``make
bench-1250-cfg-9.2``), and in the four-state simulator (``make sim``). The
model's own test and the random-start runs were made on the patched copy.
Each planted fault was applied to a patched copy with the paths that make
gives it. The runs were made in work copies outside the repository, before
the patches were committed (54505d2); ``make eco-tests-on-2.0`` repeats the
first part from the committed patches.

2 Result
========

The table below gives the new runs.

================ ================ ======== ===================================================
Run              2.0 RTL          2.1 RTL  First error on 2.0
================ ================ ======== ===================================================
reset_mid_table  FAIL             PASS     SCENE_STATUS read 00460002, expected 00000000: the
                                           70 records after the reset sorted as a table
head_reset       FAIL             PASS     slice 0 casc_out_valid expected 0, got 1, against
(chain)                                    the model, which keeps CTRL.HEAD
strobe_in_sort   FAIL             PASS     ID read ec510108, expected ec512108
================ ================ ======== ===================================================

strobe_in_sort fails on 2.0 only on the ID version: the 2.0 RTL already
commits a waiting set at a strobe during a sort, so finding H4 was a fault of
the documents. On the 2.0 RTL every slice run but reset_mid_table fails on the
ID read, and core_reset also on H1, since its reset lands in mid-table; the two chain runs
with seeds pass there.

On the 2.1 RTL all 16 runs passed in each of ``make bench``, ``make
bench-1250`` (``cfg_clk`` at 10 ns), ``make bench-1250-cfg-9.2`` and ``make
sim``, and the model's test and the nine random-start runs passed.

reset_mid_table also sweeps the first or last record of a table over the 0 to
4 cycles after ``rst_n`` falls. On the first version of the RTL patch, which
cleared the record taken at the reset's first edge, it failed with
SCENE_STATUS read 00130002, a 19-record table made from the rest. The patch
of 0477d53 keeps that record for a cycle, and the run passes.

The table below gives the planted faults on the 2.1 RTL.

=========================== ===================================================
Fault                       Caught by
=========================== ===================================================
table_rest_after_reset      reset_mid_table, core_reset
head_cleared_in_core_reset  head_reset, reset_mid_table (CTRL read 00000000)
the eight faults of 2.0     each by the run that the 2.1 configuration names
=========================== ===================================================

3 G7
====

The model's crossing margin is now 5 + 4r cycles, rounded up, with r the
ratio of the ``cfg_clk`` period to the ``clk`` period: 48 at 941 ps and 55 at
800 ps with 10 ns. The sweep of TABLE_CMD.EMPTY follows r as well.

================================ ============== ============================ ===========
Target                           2.0            2.0 RTL with the 2.1 tests   2.1
================================ ============== ============================ ===========
bench-1250-cfg-9.2               tables FAILS:  FAIL on ID, H1 and H2; the   16 of 16
                                 EMPTY sweep    EMPTY sweep hits 2           PASS
                                 hits none
bench at 800 ps, cfg_clk 10 ns   every slice    FAIL on ID, H1 and H2        16 of 16
                                 run stops:                                  PASS
                                 margin of 48
                                 too short
================================ ============== ============================ ===========

4 Not covered
=============

With the margin forced back to 48, every run still passed at 800 ps with
10 ns, so no run places a register access at the edge of the margin. No run
places a configuration reset so that it overlaps a core reset only in part,
whose outcome depends on timing; the model fails such a case as a misplaced
stimulus. The single-slice runs still drive ``rx_valid`` between sample
cycles into a running head slice, which the 2.1 interface rules out, and check
that the running cadence ignores it.
