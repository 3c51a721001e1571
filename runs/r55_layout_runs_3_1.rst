   ============================================================================
   r55_layout_runs_3_1.rst
   Layouts of the sorter fix and the SRAM check derate
   ============================================================================

=======================================================================
r55 Layouts of release 3.1: new layouts against an ECO of 3.0 and 4.0
=======================================================================

1 Change
========

The RTL of commit c2df80f counts the sorter idle from the first cycle in
which its set waits, so that SORT_CYCLES times a table whose ``scat_last``
comes in that cycle and SCENE_STATUS never reads busy beside the set it has
just finished. The constraints of commit 00fcfc6 derate the setup and hold
checks of the three SRAM views by 10% (``-cell_check``), where before only
their delay arcs were derated. A session of the timer on one flop and one
SRAM showed the effect: library setup time 50.00 to 55.00 ps with ``-late
1.10``, library hold time 50.00 to 55.00 ps with ``-early 1.10``. The ID
version became 0x31. Every build below was made in the working tree at 8 or
6 threads.

2 New layouts of the 3.1 netlist
================================

Both outlines were first laid out anew from the synthesized netlist of 3.1.

The base routed without overflow and signed off in the working tree with
the three known goals open (941 ps: power 52.053 mW, logic power 18.066 mW,
cell area 7,470.9 um2, setup +171.3 ps, hold +10.6 ps). Its GDS was
14324169b18a..., which no later run uses.

The compact stopped at global route. The first route was free of overflow,
but the route after repair left one M4 edge one track over the reserve of
0.05 at (128.8, 84.4) um, under the south-east corner of the counts::

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   Total          2851219        525105           18.42%             1 /  0 /  1
   [ERROR FLW-0091] global route overflows on 1 gcell edges

The nets on that edge are long east-west wires in the rows under the north
macros, among them the inputs of the cascade output registers, which sit in
the north-east at x = 130 to 165 um while their drivers lie at x = 45 to
98 um. The same netlist without the check derate routed clean, so the derate
tipped an edge that was already tight. The trials:

=== ======================================== ============================================ =========
Run Change                                   Global route                                 Used
=== ======================================== ============================================ =========
T1  a full route after the overflowing one   2 edges over by 2 tracks                     no
T2  routability-driven placement             no change: the same routes, 388,253 um       no
T3  placement density 0.66                   first route 1 edge over                      no
T4  reserve 0.03                             0 and 0, tightest 118%, detailed route 0     setting
                                             violations
=== ======================================== ============================================ =========

T4 reached GDS, but its power missed the goals of the compact at both periods:
52.158 mW at 941 ps and 58.412 mW at 800 ps, against 52.1 and 58.3 mW and
51.98 and 58.21 mW in release 4.0. A run of the same power check with the
testbench and model of commit e2af36d gave 58.412 mW again, so the workload
did not cause it. Per-instance power at 800 ps against 4.0:

================= ==================== ====================
Group             4.0 (r52)            T4
================= ==================== ====================
Logic             7.650 mW, 29,123     8.402 mW, 29,915
Repair buffers    1.504 mW, 2,120      1.186 mW, 1,737
Port buffers      0.682 mW, 672        0.522 mW, 689
Clock tree        2.977 mW, 824        2.813 mW, 808
Hold buffers      0.385 mW, 3,453      0.455 mW, 3,673
Registers         7.659 mW, 10,110     7.719 mW, 10,110
================= ==================== ====================

Synthesis gave 39,334 cells for 4.0, 39,412 for the 3.1 RTL without the check
derate and 39,531 with it. The placement repair then started from a setup TNS
of -2,017 ps against -584 ps in 4.0, and sized and rebuilt more logic in the
lanes. The compact's power goal has 0.12 and 0.09 mW of margin, less than a
new layout moves it.

3 ECO of the released layouts
=============================

Releases 3.1 and 4.1 therefore take the change into the routed layouts of
3.0 and 4.0 (``flow/10_rtl_eco.tcl``). The router's netlist update proves nets
of the new netlist equal to nets of the layout and keeps every cell that
still serves. Given the synthesized netlist as it is, it changed all 10,040
scan flops back to plain flops and dropped the spares, because that netlist
has neither. ``flow/eco_scan_table.tcl`` reads the scan twin, scan input and
chain ends of every register and the spares from the old layout, and
``flow/eco_netlist.tcl`` puts them into the new netlist. With that netlist the
router proved 3,452 nets of the new netlist equal to nets of the layout, gave
up on none, and found no register input with another signal; of 49,668 cells
in release 4.0 one went and four came, four pins of kept cells changed nets,
and 49,666 cells kept their places and 50,246 of 50,256 nets their wires::

   [stage] RTL ECO: 1 version bits, 1 cells removed, 4 added, 4 pins of kept cells moved, of 49668

An OA211 and an AO32 are added in the sorter's control logic, an inverter
gives way to two tie cells that hold two inputs of an AO32 high, and version
bit 0 gets a TIEHI of its own name in the place of its TIELO. Which register
each new gate serves was not traced; the equivalence proof below covers the
whole netlist. The base takes the same change (1
cell removed, 4 added, 4 pins moved, of 49,255). Detailed routing left 0
violations in both, and the ECO stage on extracted wires found nothing to
repair.

============================= =================== ===================
Figure, compact at 800 ps     4.0 (r52)           4.1 ECO (working tree)
============================= =================== ===================
Power at 941 and 800 ps       51.98, 58.21 mW     51.98, 58.21 mW
Setup at SS, 800 ps           +4.1 ps             +4.1 ps
Hold at FF                    +10.4 ps            +9.6 ps
Cells                         46,885              46,888
============================= =================== ===================

The equivalence check proved the routed netlist of the compact ECO equal to
the RTL of 3.1 (exit 0, 15 s). The layout of
release 4.0 built from commit e2af36d in a clone gave the GDS of run r52
byte for byte (47415702ab240dce...).

4 Testbench cases
=================

Part ``sort_end`` of the tables run holds the two cases of the fix. Built
against the sorter of commit e2af36d in a clone, with the new testbench and
model, both failed at 941 and 800 ps, with and without the bench's probe::

   ERROR cycle 3343: SORT_CYCLES read 573, expected 538
   ERROR cycle 25117: SCENE_STATUS read 00010103 across the end of a sort, expected bits 1:0 of 2 or 1

At 941 ps four of the 96 SCENE_STATUS reads returned 3, all in the first
cycle in which the set waits. The tables run failed first on ``SORT_CYCLES
read 1803 for 1 records, expected 528``, the table that ends T_sort cycles
after a full one. On the fixed RTL every run of ``make bench`` and ``make
bench-1250`` passed (the tables run in 2.9 s), and so did ``make
model-test``.

5 Not checked
=============

The new layouts (T4 and the base) were not carried through the project's own
sign-off scripts. The ECO's incremental global route reads six M4 edges over
the reserve, each within its free tracks, on routes kept from 4.0; detailed
routing closed them, and the targets read the global routes of 3.0 and 4.0.
