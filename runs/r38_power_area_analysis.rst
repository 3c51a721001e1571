..
   ============================================================================
   r38_power_area_analysis.rst
   where the power and the cells of 2.1 and the base go
   ============================================================================

==========================================================================
r38 Power and area analysis of release 2.1 and the merged base
==========================================================================

The record measures where the power, the cells and the stock DRC markers of
release 2.1 and of the merged base go, at 941 ps and at 800 ps, so that the
base of 3.0 can be given recovery targets. No recovery is made. Release 2.1
was read from the build of the clean run r30, and the same analysis of the
build of run r35 gave the same tables byte for byte. The base is the trial
layout of commit 2bb3233, built and signed off in run r36. Every figure comes
from the reports of these runs or from the scripts of ``make analysis`` on
their layouts, and every estimate says how it was made.

1 Run
=====

``make analysis-2.1`` read release 2.1 from the build folder of run r30
(``R21_BUILD`` set to the build folder of run r30): the 2.0 stage databases,
the final ECO database and DEF, and both sign-off folders. It ran with four
threads. At that time the Makefile did not include
``flow/analysis.mk``, so make was called with
``-f Makefile -f flow/analysis.mk``. ``make analysis-drc-1.1`` placed the
markers of release 1.1, and ``make analysis-bad`` spoilt one input of each
check (section 10).

The default of ``R21_BUILD`` is now the clone that ``make release-2.1``
leaves (run r35). ``make analysis-2.1`` was run once more on that default,
into a scratch folder, and its 45 tables equal those of run r30 byte for
byte. The 2.1 columns below therefore hold for either run.

The base was analysed in the working tree with the build of run r36 and the
sources of its clone::

   make analysis-base THREADS=6 ANALYSIS_BASE_BUILD=<build of run r36> ANALYSIS_BASE_SRC=<clone of run r36>
   make analysis-summary

The two variables were added to ``flow/analysis.mk`` for this. Their
defaults (``build`` and ``.``) keep the base of the working tree. The run
read the stage databases, ``12_finish.odb``, the final DEF and the sign-off
folders ``echo_slice`` and ``echo_slice-1250`` of run r36, built the bench
from the sources of commit 2bb3233. While the
800 ps sign-off of run r36 was still running, the 941 ps part had been run
once into a scratch folder with four threads. Its tables equal those of the
full run.

For release 1.1 the GDS was built in its clone by its own make
(``make gds`` on ``build/eco1/flow``, the ODB marked old with ``-o`` so that
nothing else was remade), and ``signoff run signoff/echo_slice_eco1.toml
--only drc -j 4 --out build/signoff/drc11`` drew the default windows in
8 minutes 41 seconds. A first start of that command ended after three
windows, without a verdict, when the shell job that had started it in the
background was ended, so the command was run a second time in the
foreground. The second run is the one used here::

   PASS  drc          3 of 3 items passed, 454 s
           note: the deck ran on 57 of the die's 285 windows; --seed draws others
           note: 46725 markers lie in 13 rules that stock blocks break too, and are not judged

2 Methods
=========

2.1 Power by group
------------------

The groups are sums over sign-off's own table of instance power
(``power/instances.tsv``). The analysis first runs the power session again
with sign-off's libraries, SPEF, port loads and workload activity, and stops
unless internal, switching and leakage power agree with sign-off within
0.01 mW. They agree within 0.001 mW for both layouts. A second run keeps the
activity of the nets of the clock network (1,070 in 2.1 and 912 in the base,
traced from ``clk`` and ``cfg_clk`` through buffers and clock gates) and holds
every other net still at its own duty.
A register's internal power in that run is its clock pin's, from Liberty's
pin tables, and the rest of its internal power, that of QN switching
included, is counted with the register. The same run splits each SRAM into
its clock pin and the rest. A clock gate's internal power is its own row, and
its gated clock wire counts with the clock network. The clock tree's power must be equal in both runs,
or the net list is incomplete and the script stops. Leakage is taken apart
from the groups, by threshold. The stated SRAM power is the
``[power] macro_mw`` of ``signoff/echo_slice.limits.toml`` (4.0 mW for each
256x128 and 2.0 mW for each 256x64 and 256x32), which sign-off adds to the
instances. The groups must add up to sign-off's total within 0.01 mW.

2.2 Power by unit (estimate)
----------------------------

11,632 cells of 2.1 (11,483 of the base) are placed by their names, the clock
tree, the spares and the clock gates (by the registers behind them) included.
The other 36,021 (34,857) are synthesis's flat logic and the repair, hold and
port buffers. They are shared
among the units of the registers, SRAM inputs and clock gates that their
outputs reach, each end point counting once. Cells that reach only ports
take their drivers' units. The split of these cells is an
estimate. The clock tree and the SRAMs stand apart, and the spares count as
*top/other*.

2.3 Gating and held cycles
--------------------------

Each register's clock pin is traced up to its nearest clock gate or to the
port. A gate's enable duty is the share of clock edges that pass it, from the
activity of its GCLK pin against its CLK pin in sign-off's workload run.
The cycles in which a register group keeps its value were counted by a
monitor bound into the testbench (``hold_monitor.py``), which samples each
RTL register group on the falling edge of its clock and counts the samples
that differ from the one before. The bench of each layout was built from its
own sources in the analysis folder, with the same compile options as
``make bench``, and run once for each period with the plusargs of sign-off's
workload run (``+test=workload +period_ns=0.941``, and ``+test=workload
+cfg_period_ns=10 +period_ns=0.8``). All four runs printed BENCH PASS.

2.4 Cells, area and slack
-------------------------

Each stage database was listed by the router, and a cell's stage is the first
that holds its name. Its class comes from its master and the name that each
stage gives (``hold``, ``rebuffer``, ``load_slew``, ``input`` and
``output``, ``remap``, ``clkbuf``, ``spare_``). The slack through each cell is
the worst setup slack at its output pins in a timing session at the slow
corner and 800 ps, with sign-off's SS libraries and SPEF and the project's
functional constraints. Its worst slack is 14.7 ps for 2.1 against sign-off's
13.7 ps, and 41.2 ps for the base against 42.1 ps. The script stops beyond
2 ps. The leakage that an SLVT cell would
have as LVT is its sign-off leakage scaled by the two cells' Liberty leakage
(an estimate).

2.5 DRC markers
---------------

Each marker box of the default draw is matched to the via cuts of the final
DEF, the supply vias first and the routed vias after. A marker that matches no
via stops the script. The window extents of two draws are compared by the
span of their M3 and M2 wires.

3 Power by group
================

The groups below add up to sign-off's total for each layout and period. The
table is ``build/analysis/summary.rst``, written by ``summary.py`` from
``power_groups.py``. The 2.1 columns come from run r30 and the base's from
run r36. All values are in mW.

===================================== ======== ======== ========== ==========
Group                                 2.1,     2.1,     Base,      Base,
                                      941 ps   800 ps   941 ps     800 ps
===================================== ======== ======== ========== ==========
Clock network (tree and gated wires)   3.174    3.737    2.891      3.404
Clock pins of registers                3.946    4.645    4.022      4.736
Clock gates                            0.119    0.140    0.131      0.154
Clock pins of SRAMs                   17.152   20.175   17.152     20.175
Registers apart from clock pins        3.000    3.591    3.066      3.608
Combinational logic                    6.604    8.002    6.581      7.742
Repair and port buffers                1.303    1.567    1.248      1.490
Hold buffers                           0.348    0.413    0.360      0.424
Spare cells                            0.093    0.110    0.093      0.110
Leakage, LVT                           0.056    0.056    0.054      0.054
Leakage, SLVT                          0.042    0.042    0.047      0.047
SRAMs, Liberty apart from clock pins   0.834    0.844    0.834      0.844
SRAMs, stated                         16.000   16.000   16.000     16.000
Sum                                   52.672   59.323   52.480     58.788
Sign-off's total                      52.672   59.323   52.480     58.788
===================================== ======== ======== ========== ==========

The SRAMs take 34.0 mW (64.5%) of 2.1 at 941 ps, of which 16.0 mW is stated
and 17.2 mW is the clock pin that Liberty charges on every edge, enabled or
not. Of the rest, the register clock pins, the clock network and the logic
each take 6 to 13%. Leakage at the typical corner is 0.1 mW for the standard
cells. The spare cells' 0.093 mW is the clock pin of the 70 spare flops,
which hang on the tree. The base takes 0.19 mW less at 941 ps and 0.54 mW
less at 800 ps, with the same SRAM figures (section 9).

4 Power by unit
===============

The unit figures hold all three kinds of power. The split of unnamed cells is
an estimate (section 2.2). The table comes from ``power_groups.py`` through
the same summary, for run r30 and run r36. All values are in mW.

================= ======== ======== ========== ==========
Unit              2.1,     2.1,     Base,      Base,
                  941 ps   800 ps   941 ps     800 ps
================= ======== ======== ========== ==========
Sample path        0.164    0.194    0.194      0.230
Delay line         0.352    0.418    0.361      0.428
Lanes             10.528   12.675   10.577     12.432
Channel network    3.512    4.164    3.452      4.087
Ingest             0.441    0.519    0.499      0.587
Sorter             0.161    0.186    0.172      0.199
Top-K queue        0.108    0.124    0.109      0.125
Allocator          0.038    0.043    0.037      0.042
Register port      0.163    0.190    0.163      0.191
Top/other          0.109    0.128    0.110      0.130
Clock tree         3.111    3.663    2.819      3.318
SRAMs             33.986   37.019   33.986     37.019
================= ======== ======== ========== ==========

The lanes take 20% and the channel network 7% in both layouts. Inside the
lanes, 5.4 mW is logic and 4.4 mW registers at 941 ps in 2.1, and 5.5 and
4.5 mW in the base. The sample path of the base holds 32 more setup buffers
and 20 more hold buffers, and draws 0.03 mW more.

5 Clock gating
==============

Of the 10,039 registers of 2.1, 7,877 (78%) stand behind one of 125 clock
gates, 55 instantiated in the RTL and 70 inferred by synthesis. The table
below gives them by unit at 941 ps, with the mean enable duty of their gates
and the clock-pin power of gated and free-running registers. It comes from
``gating.py`` on run r30.

=============== ========= ====== ===== ======== ========= =========
Unit            Registers Gated  Free  Mean     Gated     Free
                                       duty     pins, mW  pins, mW
=============== ========= ====== ===== ======== ========= =========
Lanes           5,152     3,704  1,448 0.114    0.524     1.787
Channel network 1,644     1,192  452   0.348    0.516     0.585
Allocator       1,543     1,536  7     0.008    0.016     0.009
Top-K queue     768       764    4     0.024    0.023     0.005
Delay line      266       264    2     0.283    0.093     0.002
Register port   214       51     163   0.009    0.000     0.156
Sorter          190       178    12    0.168    0.037     0.016
Sample path     134       96     38    0.078    0.009     0.048
Ingest          117       92     25    0.649    0.073     0.033
Top/other       11        0      11    -        0.000     0.015
=============== ========= ====== ===== ======== ========= =========

The 2,162 free-running registers draw 2.66 mW at their clock pins against
1.29 mW for the 7,877 gated ones (3.12 and 1.53 mW at 800 ps). 79 of the
gates pass fewer than one edge in ten and 27 pass more than half. Per-gate
figures are in ``build/analysis/2.1/941/gates.tsv``.

In the base, 7,817 of 10,040 registers (78%) stand behind 112 gates, 55 from
the RTL and 57 inferred. The same figures for the base, from ``gating.py`` on
run r36, are given below.

=============== ========= ====== ===== ======== ========= =========
Unit            Registers Gated  Free  Mean     Gated     Free
                                       duty     pins, mW  pins, mW
=============== ========= ====== ===== ======== ========= =========
Lanes           5,152     3,680  1,472 0.115    0.522     1.819
Channel network 1,644     1,192  452   0.348    0.516     0.584
Allocator       1,543     1,536  7     0.008    0.016     0.009
Top-K queue     768       764    4     0.024    0.023     0.005
Delay line      266       264    2     0.283    0.093     0.002
Register port   214       51     163   0.009    0.000     0.156
Sorter          190       170    20    0.169    0.035     0.026
Sample path     134       96     38    0.078    0.009     0.048
Ingest          117       64     53    0.930    0.072     0.069
Top/other       12        0      12    -        0.000     0.016
=============== ========= ====== ===== ======== ========= =========

The base's 2,223 free registers draw 2.73 mW at their clock pins against
1.29 mW for the gated ones (3.21 and 1.52 mW at 800 ps). 68 of its gates
pass fewer than one edge in ten and 27 pass more than half.

The free groups of 2.1 that keep their value in more than half of the
workload's cycles are listed below, the largest by clock-pin power first. The
held share comes from the bound monitor at 941 ps (section 2.3).

============================= =============== ===== ============ ===========
Group                         Unit            Bits  Held         Clock pins,
                                                    share        mW
============================= =============== ===== ============ ===========
``channel_sum``               channel network 152   0.561        0.195
``west_sum``                  channel network 144   0.562        0.188
``east_sum``                  channel network 144   0.612        0.187
``event_count``               register port   96    0.884        0.126
``scaled`` (each lane)        lanes           18    0.56 to 0.61 0.023
``lane_out`` (each lane)      lanes           16    0.56 to 0.61 0.020
============================= =============== ===== ============ ===========

94 free groups with 945 registers are held in more than half of the cycles.
The largest free groups of the lanes, the products and the rotated and
rounded values (128 to 168 bits each over the eight lanes), are held in only
44 to 47% of the cycles, and the coefficients change in every cycle.

The base has 123 such groups with 1,006 registers. The groups above keep
their held shares in the base, and their clock-pin power within 0.001 mW. The
29 groups that are new to the list are given below. Each was behind an
inferred gate in 2.1, apart from ``core_rst``, the reset stage that the base
adds.

=============================== =============== ===== ====== ===========
Group                           Unit            Bits  Held   Clock pins,
                                                      share  mW
=============================== =============== ===== ====== ===========
``buffer_count``                ingest          18    0.999  0.023
``last_count``                  ingest          9     0.999  0.012
``fill_buffer``                 ingest          1     0.999  0.001
``prefix_sum``                  sorter          8     0.945  0.010
``muting`` (each lane)          lanes           1     1.000  0.001
``output_live`` (each lane)     lanes           1     1.000  0.001
``switch_wait`` (each lane)     lanes           1     1.000  0.001
``core_rst``                    top/other       1     1.000  0.002
=============================== =============== ===== ====== ===========

The sample path's half-rate cadence is gated for its three word stages, whose
gates pass 7.8% of the edges each, so ``stage`` changes in 21% of the cycles.
The 32-bit input register ``sample`` is not gated. It loads zero in every
cycle without ``rx_valid``, and it changes in 57% of the cycles at both
periods, the same share as the word cycle counter, so nearly every cycle in
which the cadence runs. The base's sample path is gated in the same way, with
the same shares.

6 Cells and area
================

6.1 By class
------------

The classes below come from the names and masters of the final layouts
(``cell_area.py``) of runs r30 and r36. Shares are of the standard cells
without taps and fill, which is sign-off's cell area (7,485.1 um2 for 2.1 and
7,390.2 um2 for the base).

============= ======= ======= ========= ========= ====== ======
Class         Cells,  Cells,  Area,     Area,     Share, Share,
              2.1     Base    2.1, um2  Base, um2 2.1    Base
============= ======= ======= ========= ========= ====== ======
Logic         29,722  29,488  3,078.7   3,075.6   41.1%  41.6%
Registers     10,039  10,040  3,660.0   3,660.6   48.9%  49.5%
Clock gates   125     112     35.2      32.6      0.5%   0.4%
Clock tree    943     798     151.3     134.7     2.0%   1.8%
Setup buffers 1,292   1,254   125.2     115.5     1.7%   1.6%
Slew buffers  22      14      2.3       1.2       0.0%   0.0%
Port buffers  695     694     50.9      50.6      0.7%   0.7%
Hold buffers  4,319   3,444   321.8     259.7     4.3%   3.5%
Spares        490     490     59.7      59.7      0.8%   0.8%
SRAMs         6       6       5,266.8   5,266.8   -      -
Taps          3,448   3,448   100.5     100.5     -      -
Fill          395,900 399,042 11,338.9  11,433.8  -      -
============= ======= ======= ========= ========= ====== ======

The logic of 2.1 holds 4,045 cells that setup repair restructured
(``remap``), 4,001 of them added in the tree stage, and 30 tie cells. The
base's logic holds 4,302 such cells, every one added in the tree stage, and
38 tie cells, 8 of which are the ID version's. Fill covers 44.6% of the core,
whose outline is frozen, in 2.1 and 44.9% in the base.

6.2 By stage
------------

The stage that added each cell, found by comparing the stage databases, is
given below for 2.1. The ECO stage of 2.1 (13_eco2) added no cell; the
routed repair column is that of the 2.0 flow.

============== ======= ===== ====== ====== ====== ====== ===== =======
Class          Floor-  Taps  Global Detail Tree   Global ECO   Finish
               plan          place  place         route
============== ======= ===== ====== ====== ====== ====== ===== =======
Logic          25,648  0     29     44     4,001  0      0     0
Registers      10,039  0     0      0      0      0      0     0
Clock gates    125     0     0      0      0      0      0     0
Clock tree     0       0     0      0      943    0      0     0
Setup buffers  0       0     1,292  0      0      0      0     0
Slew buffers   0       0     8      2      5      7      0     0
Port buffers   0       0     0      0      695    0      0     0
Hold buffers   0       0     0      6      3,068  994    251   0
Spares         0       0     490    0      0      0      0     0
============== ======= ===== ====== ====== ====== ====== ===== =======

The same count for the base is given below. Its routed ECO stage found
nothing beyond a bound and kept the layout as it was.

============== ======= ===== ====== ====== ====== ====== ===== =======
Class          Floor-  Taps  Global Detail Tree   Global ECO   Finish
               plan          place  place         route
============== ======= ===== ====== ====== ====== ====== ===== =======
Logic          25,157  0     29     0      4,302  0      0     0
Registers      10,040  0     0      0      0      0      0     0
Clock gates    112     0     0      0      0      0      0     0
Clock tree     0       0     0      0      798    0      0     0
Setup buffers  0       0     1,098  156    0      0      0     0
Slew buffers   0       0     8      2      1      3      0     0
Port buffers   0       0     0      0      694    0      0     0
Hold buffers   0       0     0      8      2,236  1,200  0     0
Spares         0       0     490    0      0      0      0     0
============== ======= ===== ====== ====== ====== ====== ===== =======

6.3 Hold buffers
----------------

The hold buffers of 2.1 are given below by kind, size and stage. The 307
input buffers that hold repair resized to delay cells are listed with them.
Every one is LVT.

=================== ========= ========= ============= ===== =========
Class               Cell      Added     Resized       Cells Area, um2
=================== ========= ========= ============= ===== =========
Hold buffer         BUFx2     Tree      -             1,737 126.6
Hold buffer         BUFx2     GR        -             920   67.1
Hold buffer         BUFx2     ECO       -             232   16.9
Hold buffer         BUFx4     Tree, GR  -             4     0.4
Hold buffer         HB2xp67   Tree      -, GR, ECO    948   69.1
Hold buffer         HB2xp67   GR, ECO,  -, ECO        96    7.0
                              DP
Hold buffer         HB3xp67   Tree      -             293   25.6
Hold buffer         HB4xp67   Tree      -             89    9.1
Port buffer, delay  HB2xp67   Tree      -, GR, ECO    307   22.4
Sum                                                   4,626 344.2
=================== ========= ========= ============= ===== =========

In the table, *Tree* is the clock tree stage, *GR* the global route stage,
*DP* detailed placement and *ECO* the repair on extracted wires. Of the 4,319
hold buffers, 3,642 lead to register D pins, 457 to scan inputs, 141 to SRAM
inputs and 79 to other cells (``hold_ends.tsv``). The tree stage's log of
run r30 gives the cause. Before repair it found 2,350 functional, 370 scan
and 51 SRAM ends under the 12 ps margin, with a clk skew of 73.1 ps at SS.

The hold buffers of the base are given below in the same way. Every one is
LVT.

=================== ========= ========= ============= ===== =========
Class               Cell      Added     Resized       Cells Area, um2
=================== ========= ========= ============= ===== =========
Hold buffer         BUFx2     Tree      -             1,235 90.0
Hold buffer         BUFx2     GR        -             1,079 78.7
Hold buffer         BUFx2     DP        -             4     0.3
Hold buffer         BUFx4     Tree      -             16    1.6
Hold buffer         HB2xp67   Tree      -, GR         588   42.9
Hold buffer         HB2xp67   GR, DP    -, GR         125   9.1
Hold buffer         HB3xp67   Tree      -             232   20.3
Hold buffer         HB4xp67   Tree      -             165   16.8
Port buffer, delay  HB2xp67   Tree      GR            273   19.9
Sum                                                   3,717 279.6
=================== ========= ========= ============= ===== =========

Of the base's 3,444 hold buffers, 2,772 lead to register D pins, 414 to scan
inputs, 179 to SRAM inputs and 79 to other cells. The tree stage's log of
run r36 found 1,546 functional, 324 scan and 132 SRAM ends under the 12 ps
margin before repair, with a clk skew of 60.9 ps at SS.

6.4 SLVT cells
--------------

The SLVT cells of 2.1 by unit are given below, with the worst setup slack
through any of them at the slow corner and 800 ps and the number with more
than 50 ps (``cell_area.py`` on ``slack.tcl``, run r30).

=============== ====== ===== ========= =========== =========
Unit            Cells  SLVT  SLVT area Worst slack Over
                                       ps          50 ps
=============== ====== ===== ========= =========== =========
Lanes           26,727 2,469 361.0     48.1        2,466
Channel network 9,309  1,296 181.9     29.4        1,208
Top-K queue     2,487  152   18.5      58.3        152
Delay line      586    83    10.0      47.7        75
Register port   926    50    5.2       29.4        46
Ingest          616    24    3.1       70.9        24
Allocator       4,515  24    3.3       42.6        21
Sorter          699    11    1.0       42.7        9
Sample path     294    8     1.7       48.1        7
Top/other       545    4     0.3       42.6        3
=============== ====== ===== ========= =========== =========

The design's worst path (14.7 ps) runs through no SLVT cell. The 4,121 SLVT
cells leak 0.042 mW at the power corner.

The same figures for the base (run r36) are given below.

=============== ====== ===== ========= =========== =========
Unit            Cells  SLVT  SLVT area Worst slack Over
                                       ps          50 ps
=============== ====== ===== ========= =========== =========
Lanes           25,913 3,019 422.4     70.9        3,019
Channel network 9,495  1,298 180.7     82.5        1,298
Top-K queue     2,247  104   14.6      98.9        104
Register port   926    75    8.2       90.1        75
Delay line      621    67    9.2       84.9        67
Sorter          749    26    4.1       66.4        26
Ingest          696    16    3.4       92.4        16
Sample path     346    14    2.5       84.9        14
Allocator       4,004  13    1.8       102.7       13
Top/other       539    1     0.4       162.9       1
=============== ====== ===== ========= =========== =========

The base has 4,633 SLVT cells (647 um2), which leak 0.047 mW. Every one has
more than 50 ps at 800 ps, and its worst path (41.2 ps) runs through none.

7 Stock DRC markers
===================

The markers of each default draw are given below by rule. Every draw covers
57 of the 285 windows. 53 of the 57 windows of 2.1 and 50 of those of the
base lie within 1 um of one of 1.1, and 52 of the base's within 1 um of one
of 2.1, so the counts compare closely but not exactly.

============ ====== ======= =======
Rule         1.1    2.1     Base
============ ====== ======= =======
V2.M3.AUX.2  25,825 25,761  25,788
V4.M5.AUX.2  13     26,399  26,444
V5.M6.AUX.2  10,276 53,821  53,706
V6.M7.AUX.2  0      5,084   5,104
V7.M8.AUX.2  1,703  11,803  11,648
Other rules  8,908  8,274   7,988
Sum          46,725 131,142 130,678
============ ====== ======= =======

The AUX.2 rules flag a cut that is narrower than the metal above it across
that metal's direction, so every cut of an array on a wide strap is flagged
once. The markers place as follows against the grid of ``flow/3_pdn.tcl``.

============ ============================================ ===== ====== ======= =======
Rule         Via array (connect in 3_pdn.tcl)             Cuts  1.1    2.1     Base
============ ============================================ ===== ====== ======= =======
V2.M3.AUX.2  M2 to M5 stacks under the M5 straps, V2      3     25,825 25,761  25,788
V4.M5.AUX.2  M2 to M5 stacks, V4 (three small cuts)       3     0      25,752  25,797
V4.M5.AUX.2  M4 to M5 on the SRAM supply bars             5, 2  13     647     647
V5.M6.AUX.2  M5 to M6 strap crossings                     30    7,091  51,161  51,455
V5.M6.AUX.2  routed signal and clock vias (VIA56)         1     3,185  2,660   2,251
V6.M7.AUX.2  M6 to M7 crossings                           8     0      5,084   5,104
V7.M8.AUX.2  M7 to M8 crossings                           85    1,703  11,803  11,648
============ ============================================ ===== ====== ======= =======

In 1.1 the M5 to M6 arrays had 4 bar cuts and the M7 to M8 arrays 6 cuts, the
stacks landed on M5 through one wide bar cut, and there were no M7 straps.
The grid of 2.0, kept in 2.1, brought the 30-cut M5 to M6 arrays, the 85-cut
M7 to M8 arrays (``-cut_pitch {0.12 0.12}``), the M7 straps and the
three-cut V4 of the stacks, and with them 85,051 more AUX.2 markers. The
base has the same grid, with the same via arrays in the same numbers, so its
counts differ from those of 2.1 only by the windows drawn and by its routed
signal vias.

The count of an array scales with its cuts, so fewer cuts draw fewer markers.
At the same placement, and as an estimate, an M5 to M6 array of 2 by 2 cuts
would draw about 6,800 markers, an M7 to M8 array of 3 by 2 about 830, and
stacks of one cut a rail (``-max_columns 1``) about 8,600 each in V2 and V4.
Each fewer cut raises the via resistance of the grid, whose drop at 941 ps
is 0.693% in 2.1 and 0.685% in the base, against a limit of 2%. The routed signal vias are the
router's and would stay.

8 Opportunities
===============

The five largest items are estimated below, each for both layouts and both
periods. The figures come from ``opportunities.py``, apart from the clock
tree leaves, which were estimated by hand (item 4). Every figure is an
estimate. Positive area is added area. Power is in mW.

====================================== ======= ======= ======= ======= ======= =======
Item                                   2.1,    2.1,    Base,   Base,   Area,   Area,
                                       941 ps  800 ps  941 ps  800 ps  2.1,    Base,
                                                                       um2     um2
====================================== ======= ======= ======= ======= ======= =======
SRAM clocks gated by chip enable       11.66   13.79   11.65   13.79   +1.7    +1.7
Free register groups gated when held   0.67    0.79    0.70    0.81    +26     +34
Half the hold buffers                  0.24    0.28    0.24    0.29    -172    -140
Clock tree leaf buffers one size down  0.06    0.07    0.05    0.06    -9      -8
SLVT cells with over 50 ps to LVT      0.037   0.037   0.043   0.043   0       0
====================================== ======= ======= ======= ======= ======= =======

1. *SRAM clocks.* Liberty charges 1.345 pJ on each clock edge of each SRAM
   whatever ``ce_in`` does, and ``ce_in`` is high in 41% (replicas), 67%
   (counts), 17% (list), 8% and 17% (tables) of the time, with the same
   shares in the base. A gate on each SRAM
   clock that passes only enabled cycles would keep that share. The estimate
   rests on the kit's SRAM Liberty, whose clock energy is a placeholder, and
   leaves the stated 16 mW as it is. The gate adds its delay to the SRAM clock
   taps that the tree stage builds, which moves setup from the SRAM outputs
   at 800 ps (13.7 ps WNS in 2.1, 42.1 ps in the base) and hold into the
   SRAMs at FF, and the enable must
   cover every access, scan and reset included. The drop also falls. The
   area is that of six ICGx2 cells.
2. *Free register groups.* The free groups held in more than half of the
   cycles (94 in 2.1, 123 in the base) draw this much at their clock pins in
   their held cycles, less one gate each at the mean gate power (1.0 uW in
   2.1, 1.2 uW in the base). The three channel sums give half of it. In the
   base, 0.08 mW of the held clock-pin power is that of the 60 bits that
   lost their inferred gates (section 9). Each enable must be exact, or the
   function changes, and it must settle within a cycle at 800 ps.
3. *Hold buffers.* The hold buffers and delay cells hold 0.47 mW and 344 um2
   in 2.1 (4,626 cells), and 0.49 mW and 280 um2 in the base (3,717 cells).
   Half of them is a target, not a measurement. The routes to it are a clk
   skew nearer the flow's 25 ps target (73.1 ps after the tree in 2.1, 60.9 ps in
   the base), scan links kept within a leaf (8,802 of 10,023 in 2.1) and a
   smaller pre-route margin than 12 ps. Each lowers hold at FF, whose worst
   slack is 8.9 ps in 2.1 and 7.4 ps in the base, and fewer cells free
   tracks.
4. *Clock tree leaves.* The leaf buffers of x10 and above (213 in 2.1, 219
   in the base) are taken one size down. ``opportunities.py`` scales their
   internal power by the mean power of the smaller size among the tree's
   leaves. That gave 0.17 and 0.20 mW for 2.1, but -0.22 and -0.26 mW for
   the base, whose BUFx8 leaves draw a larger mean than its BUFx10 leaves.
   The mean of a size follows the activity of the branches it drives more
   than the size, so the method does not hold. The table gives a hand
   estimate instead, with each leaf's internal power scaled by the Liberty
   internal energy of the two sizes at 20 ps input slew and 23 fF load
   (1.88 for BUFx8, 2.36 for BUFx10 and 2.88 for BUFx12f, rise and fall
   added, in the library's units). The flow's clock
   slew target is 30 ps (the limit is 60 ps), and both skew and insertion change, which moves
   setup at 800 ps and hold at FF.
5. *SLVT to LVT.* 4,011 of the 4,121 SLVT cells of 2.1, and all 4,633 of the
   base, have more than 50 ps of slack at 800 ps. The saving is leakage at
   the power corner only, so it is small. Each swap slows its paths, and the
   margin at 800 ps is 14.7 ps in 2.1 and 41.2 ps in the base (own timing).

With the leaves revised, the 70 spare flops on the tree (0.093 mW at 941 ps
and 0.110 mW at 800 ps in both layouts) draw more than items 4 and 5. They
are kept for metal-only fixes, and taking their clock off would take that
use away. The free input register of the sample path comes next, under
0.05 mW.

9 Base against 2.1
==================

The figures below compare the two layouts. They come from the sign-off
reports of runs r30 and r36, from the stage logs and from the tables above.

====================================== ========== ==========
Figure                                 2.1        Base
====================================== ========== ==========
Power at 941 ps                        52.672 mW  52.480 mW
Power at 800 ps                        59.323 mW  58.788 mW
Clock network at 941 ps                3.174 mW   2.891 mW
Switching power at 941 ps              8.044 mW   7.876 mW
Placed cells                           47,647     46,334
Standard cell area                     7,485.1    7,390.2
                                       um2        um2
Hold buffers and delay cells           4,626      3,717
Clock tree cells                       943        798
Clock gates inferred by synthesis      70         57
SLVT cells                             4,121      4,633
Wire length                            295,946 um 279,027 um
Wire capacitance                       46.65 pF   43.86 pF
clk skew after the tree stage, SS      73.1 ps    60.9 ps
Setup WNS at SS, 800 ps                +13.7 ps   +42.1 ps
Hold WNS at FF                         +8.9 ps    +7.4 ps
====================================== ========== ==========

The base draws 0.19 mW less at 941 ps and 0.54 mW less at 800 ps. The clock
network alone draws 0.28 and 0.33 mW less. The tree stage of the base
built 777 buffers for ``clk``, 686 of them leaves, on 19,117 um of wire,
where that of 2.0 built 925 and 821 on 21,678 um (in the tree stage's log). Its placement was shorter too (234,769 um of
legalized HPWL before the tree against 248,593 um), and the routed wire is
6% shorter, which lowers switching power by 0.17 mW at 941 ps. The logic
draws 0.26 mW less at 800 ps but only 0.02 mW less at 941 ps, and that
difference was not traced.

The register clock pins draw 0.08 mW more, because synthesis inferred fewer
gates. It reports 57 gates for 354 bits against 70 for 414, and leaves 20
bits in small sets and 9 with a late or untimed enable without a gate
(in the synthesis log). The 60 bits that lost their gate are those of the
new groups in section 5, ``core_rst`` aside. The ingest's RTL changed around them (the reset
handling of ``draining`` and ``scat_ready``), but the other 32 bits lie in
the sorter and the lanes, whose RTL did not change. The synthesis of the
patched RTL of 2.1, made for its equivalence check in run r30, already
reports 57 gates for 355 bits, so the loss came with the change of 2.1 that
the base merged, not with the base's own changes; the 70 gates of 2.1's
layout are those of the 2.0 netlist. Why synthesis gates fewer bits there was
not traced further.

The base has 1,313 fewer placed cells and 95 um2 less cell area. The hold
buffers give 875 cells and 62 um2 of it. Before hold repair
the tree stage found 1,546 functional ends under the 12 ps margin, against
2,350, with the clk skew at 60.9 ps against 73.1 ps, and it added 2,236 hold
buffers against 3,068. The routed ECO stage of the base added none, where
that of 2.0 added 251. The hold buffers that remain draw 0.012 mW more than
those of 2.1, with more HB4xp67 cells (165 against 89) and more ends at SRAM
inputs (179 against 141). The clock tree gives 145 cells and 17 um2, the
setup buffers 38 cells and 10 um2, and the 13 fewer clock gates 3 um2. The
base adds the ID version's 8 tie cells and one register, the third stage of
the core reset.

Setup at 800 ps gained 28 ps. The base holds 512 more SLVT cells (10.0% of
the cells against 8.6% in the stage logs), whose leakage is 0.005 mW more,
and every one of them now has more than 50 ps at 800 ps.

10 Checks on bad inputs
=======================

``make analysis-bad`` gave each check one spoilt input, taken from the
tables of 2.1. Each failed with its own message::

   FAIL internal_power_mw: instances add up to 30.6188 mW, the report says 27.7562
   FAIL instances 36.6718 mW and stated macro power 17.5000 mW do not make the total 52.6718 mW
   FAIL clock tree 3.1111 mW in full and 3.0825 mW in the clock run: the clock net list misses part of the tree
   FAIL build/analysis/bad/workload.log has no BENCH PASS
   FAIL build/analysis/bad/drc/in/violations.txt:4 is not a rule and a box: V5.M6.AUX.2 124.828 38.553
   analysis-bad: every spoilt input failed its check

11 What failed or went unchecked
================================

* The sign-off of run r36 gave SIGNOFF FAIL at both periods. Its record
  check failed because setup slack and wire length are better than the
  recorded figures (those of run r22) allow, and at 941 ps its rebuilt check
  failed because the base's Liberty views differ from ``handoff/2.1``
  (run r36). Every check whose reports this analysis reads (power, timing,
  parasitics, DRC) passed.
* ``make analysis-bad`` was run on the tables of 2.1 only, not on those of
  the base.
* The first start of the 1.1 DRC draw ended after three windows, and the
  command was run a second time (section 1).
* The unit split of the unnamed cells is an estimate, and so are the five
  savings.
* The method of ``opportunities.py`` for the clock tree leaves gave a
  negative saving on the base and does not hold. The figures in section 8
  were worked out by hand from Liberty, outside the scripts.
* The clock-pin split follows Liberty's pin tables. The internal power of a
  register's output is counted with its data part.
* The activity comes from a run without cell delays, so glitch power is left
  out, as in sign-off.
* The held cycles were counted on the RTL, not on the netlist. Register
  groups were matched by name, which every one of the 10,039 registers of
  2.1 and the 10,040 of the base allowed.
* The own slow-corner timing gives 14.7 ps where sign-off gives 13.7 ps for
  2.1, and 41.2 ps where it gives 42.1 ps for the base.
* The DRC draws share most but not all of their windows, and the counts were
  not normalised to the common windows. The base's windows were compared
  with those of 2.1 by hand, with the same 1 um test as ``summary.py``.
* Why the base's logic draws less at 800 ps than at 941 ps compared with
  2.1, why synthesis gated fewer bits and why the base's hold buffers draw
  more power with fewer cells was not traced.
* Drop, congestion and timing were not run for any of the changes in
  section 8.
