..
   ============================================================================
   integration.rst
   Notes for placing echo_slice in the chip
   ============================================================================

================================
echo_slice integration notes
================================

1 Block
=======

``echo_slice`` is one flat hardened block with six SRAM macros inside. The chip
chains eight copies. Each copy renders one object onto the eight channel sums
that pass through the chain from west to east. The ports and registers are
specified in the document "echo_slice interface", and the plan in
"echo_slice specification".

Every figure below names the run it comes from. Run r05 is the last whole
sign-off run, and its layout is the one from which the committed views were
written. The figures will be refreshed from the release run.

2 Views
=======

``make views`` writes the hand-off views from the routed block into
``build/flow/views``, and ``make handoff`` copies the abstract and the three
timing views into ``handoff/``. The table below lists the views.

=========== =========== ===================================================================
View        Committed   Content
=========== =========== ===================================================================
LEF         yes         abstract with signal pins, obstructions and the M9 supply straps
Liberty     yes         timing at SS, TT and FF, each written in a session of its own from
                        constraints without the port driving cell
GDS         no          the block with its cells, the SRAMs as empty cells drawn by their
                        LEF pins
netlist     no          the final Verilog netlist with scan
SPEF        no          parasitics of the final layout, one file for every corner because
                        the kit has one set of RC rules
SDC         no          the constraints of the modes ``func`` and ``shift`` as timed on the
                        routed block
=========== =========== ===================================================================

Each committed view starts with a comment saying that ``make views`` generates
it. The router heads each view with a line naming itself and its build, and
the make rule replaces that line, so a committed view names no tool. The same
rule writes the built views, so sign-off compares like with like. Its
``rebuilt`` check requires each committed view to equal the one just built,
with Liberty figures within 1% or 0.5 ps. ``make handoff`` refuses a view that
names one of the tools or a path of the kit.

3 Outline, pins and supply
==========================

The outline is 185.544 x 144.720 um, fixed at RTL freeze and recorded in
``signoff/outline.txt``. The table below counts the signal pins of the
committed LEF by edge and layer (run r05 layout).

====== ==== ==== ==== ==== ===== ======================================================
Edge   M4   M5   M6   M7   Total Ports
====== ==== ==== ==== ==== ===== ======================================================
west   167       123       290   ``rx_*``, ``casc_in_*``, between y = 88.2 and 106.7 um
east   150       107       257   ``casc_out_*``, between y = 88.2 and 105.2 um
north       79        68   147   ``scat_*`` (x = 47.8 to 88.7 um), ``chirp_strobe``
                                 (x = 93.9 um), register port, ``cfg_clk`` and
                                 ``cfg_rst_n`` (x = 143.9 to 155.6 um)
south       34        1    35    ``clk`` (x = 91.2 um), ``rst_n``, ``scan_en``,
                                 ``scan_in``, ``scan_out``
total  317  113  230  69   729
====== ==== ==== ==== ==== ===== ======================================================

The abstract obstructs M1 to M9 over the whole outline, so the chip routes no
signal across the block and reaches its pins only at the edges. The supply
pins are the block's vertical M9 straps, 15 for each rail, 1.6 um wide at a
pitch of 12 um and running from y = 2.151 to 142.569 um. VDD straps start at
x = 6.96 um and VSS straps at x = 4.36 um.

4 Clocks and resets
===================

``clk`` runs at 941 ps and ``cfg_clk`` at 10 ns. The two are asynchronous, and
the block synchronizes every value that crosses between them. Both resets are
active low and asynchronous at the pin, and each is synchronized inside the
block in its own domain. ``cfg_rst_n`` must stay low for at least three
``cfg_clk`` cycles.

The table below gives the clock arrival at the block's registers from the
clock pin, as timed in sign-off run r05. Each register's arrival is taken
midway between its early and late arrival, and the skew is the spread of
these arrivals. All times are in ps.

======== ====== ========== ======== ======= ======= =========
Clock    Corner Registers  Earliest Mean    Latest  Skew
======== ====== ========== ======== ======= ======= =========
clk      SS     9,969      217.2    231.6   244.8   27.6
clk      FF     9,969      122.1    136.0   146.8   24.7
cfg_clk  SS     67         72.5     73.2    73.6    1.1
cfg_clk  FF     67         42.3     43.3    44.2    1.8
======== ====== ========== ======== ======= ======= =========

The worst clock slew at a register is 28.9 ps at TT (run r05). Port budgets
count from the mean arrival, so the chip's tree should deliver ``clk`` to
every slice's clock pin at the same time. The timing views give the clock
tree as a span from its shortest to its longest path (section 5). They count
from a clock pin with no port driver, whereas sign-off drives every port with
``BUFx2_ASAP7_75t_L``. On ``cfg_clk`` the two sets of figures differ by up to
18 ps.

5 Port timing
=============

``scripts/liberty_budget.py`` (``make liberty-budget``) reads the committed
SS and FF timing views as the chip's timer will, and judges each interface
against its budget. A budget is the share of the period that the outside of
the block may take, counted from the mean clock arrival at the block's
registers. The views do not give that mean, so each check counts from the end
of the views' clock tree span that is worse for it. The figures are read at
an input transition of 20 ps and an output load of 10 fF. The script fails
when a figure is missing or a budget is missed. The three tables below were
printed from the views of the run r05 layout, and all times are in ps.

The first table gives the views' clock tree span.

======= ====== ======== ======= ====== ========
Clock   Corner Shortest Longest Spread Midpoint
======= ====== ======== ======= ====== ========
clk     SS     205.9    270.6   64.7   238.2
clk     FF     120.8    171.9   51.1   146.4
cfg_clk SS     54.5     59.2    4.7    56.8
cfg_clk FF     35.6     39.4    3.8    37.5
======= ====== ======== ======= ====== ========

The second table gives the inputs. Setup and hold are the worst of the
interface's ports against the clock pin. Allowed is the longest outside delay
that the view leaves after the setup uncertainty (28 ps), and the margin is
what remains of it beyond the budget. The hold margin is the slack for an
outside delay of 0 after the hold uncertainty (10 ps), the worse of SS and FF.

================ ======= ===== ======== ======= ======= ====== ======= ====== ===========
Inputs           Clock   Ports Setup SS Hold SS Hold FF Budget Allowed Margin Hold margin
================ ======= ===== ======== ======= ======= ====== ======= ====== ===========
sample input     clk     33    105.6    161.5   103.6   376.0  536.8   160.8  7.2
cascade input    clk     257   20.4     176.7   105.3   330.0  622.0   292.0  5.5
scatterer stream clk     66    -62.8    176.6   107.2   515.0  705.2   190.2  3.6
chirp strobe     clk     1     -57.9    137.9   94.4    470.0  700.3   230.3  16.5
register port    cfg_clk 20    317.4    2.0     10.2    5000.0 9595.4  4595.4 15.4
scan             cfg_clk 1     52.6     7.6     6.8     470.0  9860.2  9390.2 18.8
scan             clk     15    -74.4    175.4   105.1   470.0  716.8   246.8  5.7
================ ======= ===== ======== ======= ======= ====== ======= ====== ===========

The third table gives the outputs. Output SS is the longest clock-to-output
delay at SS, and output FF the shortest (early) one at FF.

================ ======= ===== ========= ========= ====== ======= ====== ===========
Outputs          Clock   Ports Output SS Output FF Budget Allowed Margin Hold margin
================ ======= ===== ========= ========= ====== ======= ====== ===========
cascade output   clk     257   588.7     204.1     330.0  530.1   200.1  22.2
scatterer stream clk     1     465.5     250.6     515.0  653.4   138.4  68.7
register port    cfg_clk 33    205.2     97.4      5000.0 9821.3  4821.3 47.9
scan             cfg_clk 1     239.3     132.6     470.0  9787.2  9317.2 83.1
scan             clk     15    429.6     192.8     470.0  689.3   219.3  10.9
================ ======= ===== ========= ========= ====== ======= ====== ===========

Every budget is met with at least 138 ps to spare. The input hold margins of
3.6 to 7.2 ps on ``clk`` assume the chip launches no earlier than the
block's earliest register clock, so the chip should keep its own hold margin
on these ports. Three kinds of input carry no arc and are not judged:
``csr_wdata[31:8]`` is read by no register, ``scan_en`` is 0 in functional
use, and ``rst_n`` and ``cfg_rst_n`` are asynchronous. The views leave out the
constraints' exceptions that name a ``-to`` point. These bound only paths
between the two clocks, and every port arc of the views relates to one clock.

6 Chaining
==========

The cascade path of a slice takes exactly four cycles from ``casc_in_data`` to
``casc_out_data``. The chip must therefore deliver the sample input of each
slice exactly four cycles after that of its upstream neighbour, so that a
cascade beat meets the local sum of the same input sample (finding R1 of the
document "echo_slice design review", section 2). The chirp strobe should
follow the same four-cycle offset, so that every slice switches its scene at
the same output sample. The first slice of the chain has CTRL.HEAD set before
its samples start, and its ``casc_in_*`` may be tied low. Every slice passes
the cascade through while disabled.

The scene processor must send a chirp's table only after the preceding
chirp strobe (finding D4 of the same document). A table that finishes sorting
while an older finished set still waits replaces it, and REPLACED_COUNT counts
the event.

7 Power
=======

The table below gives the power and supply figures of sign-off run r05, on
the workload run of the testbench (18,053 ns) at TT and 0.7 V.

=================================== =========================================
Figure                              Value
=================================== =========================================
Power on the workload               57.4 mW
Macros                              34.0 mW (59%), of which 16.0 mW (28% of
                                    the total) are the stated macro figures
Clock network                       3.1 mW
Supply current, each rail           82.0 mA (57.4 mW at 0.7 V)
Static drop, VDD                    1.87% (13.1 mV), worst at scatterer
                                    table 0
Static drop, VSS                    1.51% (10.6 mV), worst at replica 0
Left for the chip's grid, VDD       0.13% (0.9 mV) of the 2% budget
Left for the chip's grid, VSS       0.49% (3.4 mV) of the 2% budget
Largest current in one grid segment 7.8 mA (VDD), 6.1 mA (VSS)
=================================== =========================================

The stated macro figures are 4 mW for each delay-line replica and 2 mW for
each other macro. They are added to what the SRAMs' own timing views state
(18.0 mW for the six), which is typical only. The drop is measured with one
feed point of each supply every 50 um in both directions, each on the nearest
M9 strap of its supply (12 points per rail), as a chip grid with a bump of
each supply at that pitch would feed the block. The specification allows 2%
per rail for the chip's grid and the block together. The block's grid was
designed for 1% and reaches 1.87% on VDD, so the chip's grid from the bumps
to the straps has less than 1 mV left on VDD. This is listed as open in
``signoff/pending``.

8 Test
======

All flip-flops are scan flip-flops in 16 chains, each from ``scan_in[n]`` to
``scan_out[n]``. In shift mode ``scan_en`` is 1 and both clocks run at
100 MHz. The ASAP7 scan flip-flop has only an inverted output, so each
flip-flop inverts the pattern and a chain of odd length returns it inverted.
The inverters that the router put on the chains come in pairs. The table
below gives the chains of the run r05 layout.

======= ====== ======== ======================================
Clock   Length Output   Chains
======= ====== ======== ======================================
clk     665    inverted 0, 1, 3, 5, 6, 8, 10, 11, 13
clk     664    true     2, 4, 7, 9, 12, 14
cfg_clk 67     inverted 15
======= ====== ======== ======================================

9 Estimates
===========

The SRAM macros have a typical timing view only, which sign-off derates by
10%, and their power is the stated figure added to that view. The table
below lists the figures of run r05 that rest on them.

====================================== =============================================
Figure                                 Value
====================================== =============================================
Setup slack of paths into or out of    137.0 ps at SS, worst at replica 0's address
an SRAM
Hold slack of paths into or out of     8.1 ps at FF, worst at replica 0's address
an SRAM
Macro power                            34.0 mW of the 57.4 mW (section 7)
Static drop and supply current         all figures of section 7
====================================== =============================================

The port timing of section 5 does not rest on them, because in run r05 no
path from or to a port starts or ends at an SRAM.
