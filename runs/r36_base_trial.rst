..
   ============================================================================
   r36_base_trial.rst
   Trial layout of the next base and its make signoff
   ============================================================================

==========================================================================
r36 Trial layout of the next base: SIGNOFF FAIL on views and record only
==========================================================================

1 Run
=====

Commit 2bb3233, which holds the merged RTL with version 0x30, its testbench
and model, was cloned into ``/work/r36`` beside the locked limits with an
empty ``build/``, and ``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran there. It
synthesized the RTL and laid it out with the flow and settings of 2.0,
changed only to mark the eight version cells ``dont_touch`` at the
floorplan, built the 1.1 layout from its commit for the frozen check, and
signed the layout off at 941 ps and at 800 ps (``cfg_clk`` at 10 ns), with no
other sign-off beside it. The project's scan shift, four-state reset, targets
at both periods, spare check and ID version check followed. The working tree
had built the same layout before (GDS 68b1c2dba451c61c..., the same in both
builds), and nothing was tuned between them. The run took about 40 minutes.

2 Result
========

::

   SIGNOFF FAIL echo_slice (not signed off): 30 passed; failed: rebuilt, record;
                not applicable: antenna, levels
   SIGNOFF FAIL echo_slice-1250 (not signed off): 28 passed; failed: record;
                not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN SHIFT PASS: 16 chains, 10040 flops
   RESET SIM PASS: every control output is known once the resets have acted
   TARGETS PASS  (941 ps and 800 ps)
   SPARES CHECK PASSED: 490 cells in 35 groups, reach 27.2 um
   VERSION CELLS PASS: version 0x30, 0 misses

Every check of the layout, timing, function and power passed, among them the
lock, frozen pins, pin order and outline against 1.1 (and so against 2.1),
the 12 bench runs (bench, 16 of 16 items), coverage (99.5% of lines, 99.4% of branches), mutants (30
of 30 and 19 of 20), gate-level runs, equivalence, the RTL check and the 11
planted faults. The two checks that failed compare with committed files, as
expected for a trial:

::

   FAIL  rebuilt      1 of 4 items passed
         fail handoff/2.1/echo_slice_SS.lib: 1 entries differ from build/flow/views/echo_slice_SS.lib
         (the same for TT and FF; the abstract equals that of 2.1)
   FAIL  record       16 of 18 items passed
         fail setup_slack_ns: 0.1831, recorded as 0.15466 (within 0.0188)
         fail wire_length_um: 2.7903e+05, recorded as 2.9552e+05 (within 5.91e+03)

The record is that of release 2.0 (run r22), and both figures are better
than recorded. These three items are now on the pending list, and run r39
repeats the sign-off with it.

The table below gives the trial's figures against release 2.1 (run r30).

=================================== ========================= =========================
Figure                              2.1 (run r30)             Base, trial (run r36)
=================================== ========================= =========================
Setup WNS at 941 ps, SS and FF      +154.7 ps, +272.4 ps      +183.1 ps, +289.0 ps
Setup WNS at 800 ps, SS and FF      +13.7 ps, +131.4 ps       +42.1 ps, +148.0 ps
Hold WNS, SS and FF                 +28.5 ps, +8.9 ps         +26.2 ps, +7.4 ps
Cells synthesized                   39,007 (patched RTL)      39,083
Cells placed                        47,647                    46,334
Hold buffers                        4,319, 251 after routing  3,444, none after routing
SLVT share                          8.6%                      10.0% (4,633 cells)
Signal wire                         295,946 um                279,027 um
Power at 941 ps                     52.7 mW                   52.5 mW
Power at 800 ps                     59.3 mW                   58.8 mW
Drop at 941 ps, VDD and VSS         0.671%, 0.693%            0.669%, 0.685%
Drop at 800 ps, VDD and VSS         0.760%, 0.775%            0.744%, 0.763%
Clock insertion at SS, skew, slew   217.1 ps, 29.3 ps,        210.2 ps, 27.9 ps,
                                    21.6 ps                   23.0 ps
DRC stock markers, default draw     131,142                   130,678
=================================== ========================= =========================

The hold buffers were counted by ``scripts/hold_buffers.tcl`` (``make
run-script SCRIPT=scripts/hold_buffers.tcl REPORT_STAGE=...`` in the clone)
on the databases of the tree stage, global routing, detailed routing and
finish, and on the final database of 2.1 in the clone of run r35:

::

   [hold] 12_finish       scan links      414      30.5
   [hold] 12_finish       SRAM inputs     179      13.3
   [hold] 12_finish       from ports      640      53.1
   [hold] 12_finish       functional     2211     162.7
   [hold] 12_finish       total          3444     259.7  of 46334 cells, 7390.2 um2 (7.4%, 3.5% of area)
   (2.1: scan 456, SRAM 141, ports 630, functional 3092, total 4319 of 47647 cells)

The database after the tree stage holds 2,244 of them, and those after
global routing, detailed routing and finish 3,444 each, so detailed routing
added none.
The flow's own estimate after routing was +38.5 ps of setup at SS and 800 ps
and +9.4 ps of hold at FF, 3.6 and 2.0 ps from sign-off.

3 Discussion
============

The base has 76 more synthesized cells than the patched RTL of 2.1, which
the third reset register, the eight version cells and the reset terms of
``scat_ready``, ``in_valid`` and ``in_last`` are expected to account for
(no cell-by-cell count was made), and 1,313 fewer placed cells
than 2.0, 875 of them hold buffers. The flow and its settings are those of
2.0 apart from the version cells, so the difference comes from the placement and clock tree that the
changed netlist led to. The setup slack at 800 ps rose from 13.7 to 42.1 ps, and the worst
path is still at the scatterer stream input. The hold margin at FF fell from
8.9 to 7.4 ps. No figure here was tuned, and the analysis of run r38 reads
this layout as it is.
