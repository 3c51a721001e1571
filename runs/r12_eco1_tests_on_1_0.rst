..
   ============================================================================
   r12_eco1_tests_on_1_0.rst
   ECO 1 testbench cases on the released RTL
   ============================================================================

==============================================
r12 ECO 1 testbench cases on the released RTL
==============================================

1 Run
=====

The cases for findings F1 to F5 (design review, section 3) were written into
the testbench and the model from the document "echo_slice interface" as
updated for them, and kept as ``eco/eco1_tests.patch``. Before any fix,
``make eco-tests-on-1.0`` applied that patch alone to a copy of commit d1d6027
and ran every bench run in Verilator on the 1.0 RTL. The target passes only
when the runs that hold the new cases fail, and it passed.

2 Result
========

The table below gives each run on the 1.0 RTL.

============== ======= ====================================================
Run            Verdict Cause
============== ======= ====================================================
workload       FAIL    F1: a full table ending 2 cycles after a small
                       table's set waits is found 2,052 cycles after its
                       last record (1,953 after a 100-record table), where
                       1,803 is due; SORT_CYCLES keeps 528 and 1,023
tables         FAIL    F4: with TABLE_CMD.EMPTY on the cycle in which the
                       sort finishes, the strobe at T_sort renders the
                       empty set
cfg_reset      FAIL    F2: the request held through the reset is
                       acknowledged after it and runs again
chain seed=1   FAIL    F3: slice 1 reset alone locks to the off phase, and
chain seed=2           its contribution is missing from the cascade
core_reset     FAIL    not a new case: beats in every cycle through the end
                       of the initialization now hold off the cadence of a
                       slice that is not the head (interface, section 3.1),
                       which 1.0 does not do
others         PASS    taps, reset_mid_sort, counters, cascade, registers,
                       random seeds 1 and 2
============== ======= ====================================================

Lines from the logs::

   T_sort 2052 cycles: table of 256 records ending 2 cycles after the set of a 1-record table waits
   sort_cycles set by: table of 256 records ending 2 cycles after the set of a 1-record table waits
   FIGURE sort_cycles 2052
   ERROR cycle 53874: T_sort of 2052 cycles over the bound of 2048: table of 256 records ending 2 cycles after the set of a 1-record table waits
   ERROR cycle 57243: SORT_CYCLES read 528, expected 2052
   ERROR cycle 13183: acknowledge for the request to 004 held over the configuration reset
   ERROR cycle 13374: REPLACED_COUNT read 19, expected 17 to 18
   MODEL ERROR slice 1 cycle 6100: casc_out_data: expected d885ff7e...3d5dbfc9, got 0000...0000
   MODEL ERROR slice cycle 44484: casc_out_data: expected 00000000...00000000, got 0000...0000

The worst T_sort of the workload run, which sign-off takes as
bench_sort_cycles, reads 2,052 on 1.0 against the locked bound of 2,048.

3 Not checked
=============

The runs stop after 31 model errors, so the tables run on 1.0 does not reach
its report of how often the empty command met the sort's last cycle. The F5
case (a core access once STATUS.CORE_IN_RESET reads 0) passes on 1.0, as a
document change needs. The four-state simulator was not run on 1.0.
