..
   ============================================================================
   r07_clock_and_hold.rst
   Clock trees by design, and hold repair at its cause
   ============================================================================

=================================================
r07 Clock trees by design, and hold at its cause
=================================================

1 Run
=====

The routed block of r04 carried 8,581 hold buffers, 17% of its 51,710 cells.
The clock-tree stage was reworked on the placement of r04, and each candidate
was taken through global and detailed routing (``make route``). The chosen
setting was then built again from the floorplan to GDS and through the scan
shift simulation (``make gds scan-shift``), and sign-off ran its slack,
clocks, electrical and power checks on it and, as the reference, on the layout
of r04. The placement came out as in r04 (41,808 cells, +10.7 ps).

Hold buffers are counted on the database by ``scripts/hold_buffers.tcl``
(``make run-script SCRIPT=scripts/hold_buffers.tcl REPORT_STAGE=10_detail_route``).
A buffer is a scan link when its chain ends on scan inputs, an SRAM input
when it reaches a macro pin, and otherwise functional, split by whether its
chain starts at an input port.

2 Causes
========

The worst hold paths of each class were read at the tree stage, after setup
repair and before hold repair. The table below gives the mean of each part of
the check over the ends under the old margin of 10 ps (the worst 2,000 of the
scan links). Skew is the capture clock less the launch clock. Ports are read
at SS, where their budget counts from the mean clock arrival, and the rest at
FF.

===================== ====== ========= ========= ========= ========= ===============
Class                 Ends   Skew (ps) CRPR (ps) Data (ps) Hold (ps) Mean slack (ps)
===================== ====== ========= ========= ========= ========= ===============
Scan links            3,839  22.4      9.0       31.8      6.7       +1.7
SRAM inputs           339    61.4      8.8       73.3      50.0      -39.2
Functional            1,091  22.5      7.9       36.0      6.4       +4.9
From ports            263    37.7      0         26.9      7.4       -28.2
===================== ====== ========= ========= ========= ========= ===============

Each check also carries the 10 ps hold uncertainty of the constraints. The
scan links were stitched by location before the tree stood. Of the 10,020
links 4,443 joined two flip-flops on one leaf, and none of these missed hold.
Every one of the 3,820 links that missed joined two leaves, whose skew the
short QN to SI path could not cover with the 10 ps margin on top of the
uncertainty.

The SRAMs were clocked 61 ps after the registers that feed them. Each SRAM's
buffer stood beside its leaf's buffer, and the 25 fF clock pin at the end of a
long wire took up to 77 ps at FF. The SRAM model's hold time of 50 ps comes on
top::

   22.1  159.2 ^ sram_clock_buffer4166/Y (BUFx24_ASAP7_75t_L)
   76.9  236.1 ^ u_scatter_ingest.u_table0.u_macro/clk (fakeram_256x64)
  -95.5   slack (VIOLATED)

Functional ends between registers miss by the skew between leaves and its
derates, a few ps past what CRPR gives back. Port paths count from a reference
pin at the mean arrival, which gets no CRPR, so the derates of the whole
insertion delay (about 25 ps at SS) come on top of the registers' distance
from the mean.

3 Fixes
=======

**Scan chains along the leaves.** After the tree, each chain keeps its
flip-flops, its ports and its band, and is re-ordered leaf by leaf, leaves of
one parent buffer in a row. Synchronizer stages stay together and in order.
Links within one leaf rose from 4,079 to 8,800 of 10,020. At the tree, 116
scan ends fell short of the new 6 ps margin, against 3,839 short of the old
10 ps.

**SRAM clock at the pin.** Each SRAM's buffer (BUFx12f) now stands at its
clock pin, fed from the net two levels above the leaf, and the buffer that
drives that net is given the same size where it is smaller. At the tree, 71
SRAM inputs fell short of the margin, against 339, and the worst by 8.1 ps,
against 95.5 ps. The SRAMs now arrive 9 to 26 ps ahead of the mean flip-flop
at SS, where they came 15 to 35 ps after it.

**Margin.** The repair keeps 6 ps beyond the uncertainty, for the 4 to 6 ps
that flat timing at the chip top reads hold worse inside the block, in place
of 10 ps.

**Delay cells.** HB2xp67 to HB4xp67 are freed for hold repair in the tree
stage alone. They are no narrower than BUFx2 and give up to twice its delay
per site. The chosen layout holds 693 of them. Without them the tree stage of
candidate G needed 1,262 more buffers and 107.5 um2 more (section 5).

**Tree.** The tree settings and their reasons are in the specification,
section 2.1. A slew aim of 30 ps at SS, in place of the 35 ps first tried, gave
smaller clusters (755 leaves against 670) and cut the mean insertion delay by
17 ps and the skew by 8 ps at SS, as sign-off reads them.

4 Result
========

The table below compares the layout of r04 with the chosen one. The stage
figures are those of the flow after detailed routing, and the sign-off
figures those of its slack, clocks and power checks. All four checks that
ran passed on both layouts.

=================================== =================== ===================
Figure                              r04                 r07
=================================== =================== ===================
Hold buffers, scan links            3,991               255
Hold buffers, SRAM inputs           224                 215
Hold buffers, from ports            1,084               601
Hold buffers, functional            3,282               1,327
Hold buffers, all                   8,581               2,398
Hold buffer area                    701.2 um2           188.6 um2
Cells, cell area                    51,710, 7,775 um2   45,667, 7,238 um2
Utilization                         51.7%               49.5%
Clock tree buffers                  526                 861
Setup WNS at SS, flow               +51.7 ps            +34.7 ps
Hold WNS at FF, at SS, flow         +7.5 ps, +19.6 ps   +7.0 ps, +21.6 ps
Global route overflow               0                   0
Router violations                   0                   0
Setup WNS at SS, sign-off           +102.7 ps           +40.4 ps
Hold WNS at FF, at SS, sign-off     +6.5 ps, +20.3 ps   +7.0 ps, +21.3 ps
Clock latency, skew, slew, sign-off 232 ps, 27.6 ps,    211 ps, 20.6 ps,
                                    28.9 ps             21.5 ps
Port register skew, sign-off        13.2 ps             10.6 ps
Power on the workload               57.4 mW             56.4 mW
Clock power, leakage                3.06 mW, 0.90 mW    3.36 mW, 0.87 mW
=================================== =================== ===================

The next table gives insertion and skew of each clock at SS and FF as sign-off
reads them: the mean arrival at the flip-flops' clock pins, midway between
early and late, and the latest less the earliest. The SRAMs are not counted.

======== ====== =================== =================== =================== ===================
Clock    Corner r04 mean            r04 skew            r07 mean            r07 skew
======== ====== =================== =================== =================== ===================
clk      SS     231.6 ps            27.6 ps             211.0 ps            20.6 ps
clk      FF     136.0 ps            24.7 ps             126.1 ps            17.9 ps
cfg_clk  SS     73.2 ps             1.1 ps              62.8 ps             1.7 ps
cfg_clk  FF     43.3 ps             1.8 ps              36.0 ps             1.8 ps
======== ====== =================== =================== =================== ===================

The SRAM clock pins arrived 15 to 35 ps after the mean at SS in r04, and now
arrive 9 to 26 ps ahead of it. Power on the workload fell by 1.0 mW: the
combinational part by 1.4 mW with the hold buffers, while the larger tree
added 0.3 mW of clock power. Slew and port skew are sign-off's figures at TT
and SS. The scan shift passed on all 16 chains (10,036 flip-flops), and the
finish stage found no DRC marker and no antenna violation.

5 Candidates
============

Candidate A had the designed tree, the chains along the leaves, the margin of
6 ps, the delay cells and the SRAM buffers at their pins, and moved each clock
gate to the middle of its registers. Each later candidate changed one thing
against the one before it. The first table gives those taken through the
router, and the second those judged at the tree alone, all on the placement
of r04.

=================================================== ======== ======== ======== ========== ===========
Candidate                                           At tree  At route Cells    Setup, SS  Hold, FF
=================================================== ======== ======== ======== ========== ===========
r04: stock tree, margin 10                          7,220    8,581    51,710   +51.7 ps   +7.5 ps
A: gates moved to their registers                   2,030    3,937    47,299   +46.3 ps   +8.8 ps
G: as A, gates left in place                        1,563    2,518    45,653   +30.9 ps   +5.5 ps
H: as G, SRAM tap drivers at BUFx12f                1,544    2,489    45,875   +39.9 ps   +6.5 ps
J: as H, slew aim 30 ps (chosen)                    1,436    2,398    45,667   +34.7 ps   +7.0 ps
=================================================== ======== ======== ======== ========== ===========

Candidate A reached 4.0 ps of hold on extracted wires, under the router
stage's own 5 ps, which then padded 960 more ends. G and H were not padded
again. Sign-off read G at +36.8 ps of setup and 45.2 ps of skew at SS: three
SRAM wires on one BUFx4f put the flip-flops below it up to 30 ps behind the
rest. H gives such a driver the SRAM buffer's size. Sign-off read H at
+47.8 ps of setup, 228 ps of mean insertion and 28.5 ps of skew at SS, still
0.9 ps over r04, with the latest flip-flops in the scatterer ingest below a
branch one level deeper than the rest. The sharper edges of J removed that.

=================================================== ======== ================================================
Candidate at the tree                               Buffers  Judgement
=================================================== ======== ================================================
A, SRAM buffer of the leaf's size, on leaf's parent 2,165    SRAM inputs down to -43.9 ps, and a weak buffer
                                                             slowed the port registers beside it
A, SRAM fed one level higher                        2,105    100 fewer SRAM buffers, 135 more at ports, and
                                                             80 ps between earliest and latest pin at SS
A, tree evened out again after the SRAMs            1,959    setup -5.5 ps at the tree
A, tree built without timing                        2,212    more skew
A, skew limit 15 ps                                 2,030    the same tree: it stood at 14.7 ps
A, clusters of 40 within 25 um                      2,013    29 ps more insertion, setup -26.2 ps
G, without the delay cells                          2,825    1,262 more buffers, 233.8 against 126.3 um2
=================================================== ======== ================================================

6 Not met and not checked
=========================

The SRAM inputs still take 215 hold buffers. Their model holds 50 ps at every
corner, and clocking the SRAMs earlier still moved the cost to the port
registers. The ports take 601, since their budget counts from the mean
arrival, whose reference pin gets no CRPR.

Setup slack at SS fell from +102.7 to +40.4 ps at sign-off (+51.7 to +34.7 ps
by the flow's reading). The worst paths lie in the lanes' multipliers in both
layouts, now from ``g_lane[3].u_lane.render_mantissa[3]`` to ``scaled[15]``.
The cause of the loss was not looked into.
The clock tree has 861 buffers against 526. The router stage pads hold to 5 ps on
extracted wires, 1 ps under the 6 ps of the earlier stages. It was not needed
here (7.0 ps) and was not changed.

The candidates other than J were taken through sign-off's checks only where
section 5 says so. Only the slack, clocks, electrical and power checks of
sign-off ran on the new layout. DRC, LVS, the drop and the remaining checks
were not run.
