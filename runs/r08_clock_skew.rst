..
   ============================================================================
   r08_clock_skew.rst
   Clock skew on the layout with the new grid
   ============================================================================

==========================================
r08 Clock skew on the layout with the grid
==========================================

1 Run
=====

The tree of r07 and the grid of r06 were built together (commit 8d4533c), and
sign-off ran its grid, drop, LVS, timing, clock and power checks on that layout
(run r08a, ``--only`` with 20 checks, ``-j 8``). Everything that ran passed,
and the drop fell to 0.978%, but the skew of ``clk`` at SS came out at
35.8 ps, worse than the 27.6 ps of r04 and the 20.6 ps of r07. Three changes
to the tree stage were then built from the placement to the GDS and judged by
sign-off's slack and clocks checks (runs r08b to r08d).

2 Cause
=======

The placement differed slightly from that of r07, since the grid changed, and
the three SRAMs of the north edge (list, table 0 and table 1) now took their
clock from one tap net, the output of one BUFx12f. Their three wires of up to
55 um on that net slowed its edge (37 ps of slew), and every register below it
became one of the latest of the tree. The earliest registers were those that a
clock gate drives directly, with no buffer below it::

   latest   g_lane[0].u_lane.rotated[6]  233.9 ps  via clkbuf_leaf_10_clk (3 SRAM wires)
   earliest g_lane[6].u_lane.selected[16] 198.1 ps  via g_lane[6].u_lane.u_even_gate

3 Changes
=========

The table below lists the changes, each judged on a layout of its own. Skew
and mean insertion are sign-off's figures at SS (clock_skew_ns and
clock_latency_ns of each run's report). Setup and hold passed in every run
that was judged, and the clock slew was 22.6 to 23.3 ps at TT.

====== =========================================================== ========= ============== ============
Run    Change                                                      Skew (ps) Insertion (ps) Result
====== =========================================================== ========= ============== ============
r08a   none (tree of r07, grid of r06)                             35.8      211.8          worse than r04
r08b   each SRAM takes a tap net of its own                        29.8      211.7          worse than r04
r08c   r08b, and leaves more than 12 ps ahead of the mean get a    not run   not run        no leaf was
       buffer (on estimated wires)                                                          that early
r08d   r08b, and a second BUFx12f beside the tap's driver drives   23.6      211.9          chosen
       the SRAM's wire, in place of the tap itself
====== =========================================================== ========= ============== ============

In r08c the estimated wires before routing put the earliest leaves only 10 ps
ahead of the mean, against 13 ps once extracted, so the step did nothing and
was dropped. The tree builder's option to balance levels across clock gates
(tried first) left the tree unchanged. In r08d the SRAM's wire no longer
loads the tap, so the resizing of tap drivers that r07 needed is gone. The
SRAM path has as many buffers as before, so the SRAMs arrive as early as they
did.

4 Result
========

The table below gives the flow's and sign-off's figures of r08d, which the
release run rebuilt from a clean checkout.

================================== ============================
Figure                             r08d
================================== ============================
Skew of clk at SS, FF              23.6 ps, 15.6 ps
Mean insertion of clk at SS, FF    211.9 ps, 125.9 ps
Skew of cfg_clk at SS              1.8 ps
Setup WNS at SS, flow              +41.5 ps
Hold WNS at FF, flow               +9.7 ps
Hold at FF before the ECO stage    +1.9 ps
ECO stage                          903 buffers added, 249 cells
                                   resized, 2,304 nets routed
                                   again, 0 violations
Cells, utilization                 46,637, 49.8%
================================== ============================

The ECO stage mends what the extracted wires read short of the 5 ps hold
margin after routing. It added 903 buffers here, against none on the layout
of r07, because the tree stage estimated the hold of a few hundred ends 4 to
5 ps better than extraction gave. A smaller routed margin would save most of
them, but the margin stands for the 4 to 6 ps by which flat timing at the chip
reads hold worse inside a block.

5 Not checked
=============

Runs r08b to r08d ran only sign-off's slack and clocks checks. The release
run checks the chosen layout in full.
