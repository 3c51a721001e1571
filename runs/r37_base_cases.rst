..
   ============================================================================
   r37_base_cases.rst
   Cases of the base: K1 and K2 on the 2.1 RTL and on the base
   ============================================================================

==========================================================================
r37 Cases of the base: K1 failing on 2.1, every run passing on the base
==========================================================================

1 Run
=====

The test patch of ECO 2 was merged into the model, testbench, run lists and
``design.json`` of the base, and the cases of findings K1 and K2 (design
review, section 6), the overlap of the two resets, the reads at the edge of
the crossing margin and the head-rule runs were added (document "echo_slice
testbench", section 6). The cases were written in a work copy outside the repository and
committed in af9d8e2 and 2bb3233. In the working tree, with the files then
committed as 2bb3233, ``make
bench``, ``make cases-on-2.1`` and ``make k2-rule-2.1-on-base`` were run.
In the work copy every run of ``make bench``, ``make bench-1250``, ``make
bench-1250-cfg-9.2``, ``make sim``, ``make bench-random-start`` and ``make
model-test`` passed on the files as committed in af9d8e2. The sign-off
command's design and bench checks passed there too (design 14 of 14, bench
16 of 16, 12 runs against a limit of 12), but on an earlier state, before a
last change of the model (an unknown-value guard on CTRL reads and a check
that no record is taken). The sign-off of run r36 ran them on the committed
files.

2 Result
========

The table below gives each case on the RTL of 2.1 (commit 96f0155 with its
ECO 2 patch, ID version 0x21) and on the base.

================ ===================== ========== ================================================================ =====
Case             Run                   On 2.1     First error on 2.1                                               Base
================ ===================== ========== ================================================================ =====
K1 (a)           reset_mid_table,      FAIL       ``ERROR cycle 1634: scat_ready high while the core reset is      PASS
                 probe build                      active``
K1 (b)           one_edge_reset,       FAIL       ``ERROR cycle 3194: one-edge reset, first record offered from    PASS
                 ports only                       E0+2: SCENE_STATUS read 001e0001, expected 0 sets waiting``
K2               head_write,           PASS       (27 writes answered in reset, 18 of them set HEAD)               PASS
                 ports only
K2, rule of 2.1  head_write,           FAIL       ``ERROR cycle 6435: CTRL read 00000002, expected 00000000``      FAIL
                 +dropped_write_
                 rule_2_1
================ ===================== ========== ================================================================ =====

K1 (b) is also part of the core_reset run, and the K2 sweep of the
registers run, which sign-off runs. On the base under the rule of 2.1 the
sweep fails first with ``ERROR cycle 5861: CTRL read 00000002, expected
00000000``: K2 is a fault of the documents and the model, not of the RTL.

The overlap of a configuration reset with a core reset ran in both orders
in the cfg_reset run, across the band where the outcome is undecided. At
941 ps with ``cfg_clk`` at 10 ns, HEAD read 0 where ``rst_n`` fell up to 50
cycles after ``cfg_rst_n`` rose, and where ``cfg_rst_n`` fell 24 cycles or
more before the first edge that sampled ``rst_n`` high, inside the bounds of
interface section 7.5. Reads of CHAN_EN 47 and 48 cycles after the first edge
that sampled ``rst_n`` low, and 48 and 49 cycles after ``scat_ready`` rose,
gave the verdicts that the model requires at the edge of its crossing margin
(48 cycles at this ratio): either, configuration side (read 0), either, and
core (read 0xFF).

The three new faults were each caught. The first and third were run with a
ports-only build, as sign-off builds the bench, and the second through the
chain bench of ``make bench``, as its sign-off entry runs it:

=============================== =========================== =====================================================
Fault                           Caught by                   First error
=============================== =========================== =====================================================
table_rest_after_reset (H1)     reset_mid_table, core_reset ``SCENE_STATUS read 00460002, expected 00000000``
head_cleared_in_core_reset (H2) chain test=head_reset       (also reset_mid_table: ``CTRL read 00000000,
                                                            expected 00000002``)
ready_from_core_reset (K1)      core_reset, one_edge_reset  ``record taken at the port 3 cycles after rst_n fell``
=============================== =========================== =====================================================

3 Not checked
=============

K1 (a) needs the probe, so the sign-off command's own bench runs, which see
only the ports, catch K1 through the model's handshake check alone. The model
still accepts ``scat_ready`` rising 258 to 262 cycles after the first edge
that samples ``rst_n`` high (the base gives 260, 2.1 gave 259), so a change of
one cycle at the end of the reset would go unseen. No run holds a table open
while the two resets overlap in the undecided band.
