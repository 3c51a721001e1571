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

Every figure below names its source. Sign-off run r09 is the whole sign-off
of the released layout, made from a clean checkout, and the committed views
were written from the same layout. Figures read from the committed LEF and
Liberty files are marked as views of the released layout.

1.1 Release 1.1
---------------

Release 1.1 is release 1.0 with ECO 1, which fixes the findings F1 to F4 of
the document "echo_slice design review" (section 3) in the routed layout
(specification, section 12). For the chip, the outline, the pins and their
order, the supply straps and the clock trees' structure are those of 1.0,
and the hand-off views of 1.1 are committed in ``handoff/1.1`` beside those of
1.0 in ``handoff/``. The chip must now keep three rules of the interface:

- The register port's master lowers ``csr_req`` for at least one
  ``cfg_clk`` cycle while ``cfg_rst_n`` is low. A request held high through
  the whole configuration reset is taken as the abandoned access and not
  started again (interface, section 7.2).
- A slice that is not the head starts its sample cadence only in a cycle that
  follows one without ``casc_in_valid``, so the upstream slice must keep its
  beats on the sample phase while a downstream slice restarts. The head slice
  is not affected, and its ``casc_in_valid`` may still be tied low
  (interface, section 3.1).
- After a core reset, the master starts core-register accesses once
  STATUS.CORE_IN_RESET reads 0, not from ``scat_ready`` (interface, section
  8.1).

A full table whose last record arrives once the previous set waits is now
sorted at once, so every table sent after the preceding strobe meets the
throughput target.

2 Views
=======

``make views`` writes the hand-off views from the routed block into
``build/flow/views``, and ``make handoff`` copies the abstract and the three
timing views into ``handoff/``. For release 1.1, ``make eco-views`` and
``make eco-handoff`` do the same from the layout after ECO 1, into
``build/eco1/flow/views`` and ``handoff/1.1``. The table below lists the
views.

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
committed LEF by edge and layer (views of the released layout).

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
pins are the block's vertical M9 straps, 30 for each rail, 2.0 um wide at a
pitch of 6 um and running from y = 2.151 to 142.569 um. VSS straps start at
x = 4.16 um and VDD straps at x = 7.16 um, so the two rails alternate every
3 um.

4 Clocks and resets
===================

``clk`` runs at 941 ps and ``cfg_clk`` at 10 ns. The two are asynchronous, and
the block synchronizes every value that crosses between them. Both resets are
active low and asynchronous at the pin, and each is synchronized inside the
block in its own domain. ``cfg_rst_n`` must stay low for at least three
``cfg_clk`` cycles.

The table below gives the clock arrival at the block's registers from the
clock pin, as timed in sign-off run r09. Each register's arrival is taken
midway between its early and late arrival, and the skew is the spread of
these arrivals. All times are in ps.

======== ====== ========== ======== ======= ======= =========
Clock    Corner Registers  Earliest Mean    Latest  Skew
======== ====== ========== ======== ======= ======= =========
clk      SS     9,969      200.1    211.9   223.7   23.6
clk      FF     9,969      117.7    125.9   133.3   15.6
cfg_clk  SS     67         63.1     63.8    64.9    1.8
cfg_clk  FF     67         35.4     36.5    38.4    3.0
======== ====== ========== ======== ======= ======= =========

The worst clock slew at a register is 23.3 ps at TT (run r09). Port budgets
count from the mean arrival, so the chip's tree should deliver ``clk`` to
every slice's clock pin at the same time. The timing views give the clock
tree as a span from its shortest to its longest path (section 5). They count
from a clock pin with no port driver, whereas sign-off drives every port with
``BUFx2_ASAP7_75t_L``. The two sets of figures differ most at the early end.
The views' shortest ``clk`` path at SS is 160.4 ps, which is 39.7 ps ahead of
the earliest register in run r09, and on ``cfg_clk`` the views are up to
15.4 ps earlier.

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
printed from the views of the released layout, and all times are in ps.

The first table gives the views' clock tree span.

======= ====== ======== ======= ====== ========
Clock   Corner Shortest Longest Spread Midpoint
======= ====== ======== ======= ====== ========
clk     SS     160.4    224.8   64.4   192.6
clk     FF     98.4     135.0   36.6   116.7
cfg_clk SS     47.7     53.3    5.6    50.5
cfg_clk FF     29.3     34.2    4.9    31.8
======= ====== ======== ======= ====== ========

The second table gives the inputs. Setup and hold are the worst of the
interface's ports against the clock pin. Allowed is the longest outside delay
that the view leaves after the setup uncertainty (28 ps), and the margin is
what remains of it beyond the budget. The hold margin is the slack for an
outside delay of 0 after the hold uncertainty (10 ps), the worse of SS and FF.
The cascade input is fed only by the cascade output of the neighbouring
slice, so its hold margin is that output's earliest clock-to-output less the
hold time and the uncertainty, at the same corner, with both slices' clock
pins reached at once.

================ ======= ===== ======== ======= ======= ====== ======= ====== ===========
Inputs           Clock   Ports Setup SS Hold SS Hold FF Budget Allowed Margin Hold margin
================ ======= ===== ======== ======= ======= ====== ======= ====== ===========
sample input     clk     33    147.9    129.7   84.0    376.0  540.2   164.2  4.4
cascade input    clk     257   62.5     161.1   86.3    330.0  625.7   295.7  87.6
scatterer stream clk     66    15.0     135.4   85.7    515.0  673.2   158.2  2.7
chirp strobe     clk     1     -45.7    123.8   79.4    470.0  733.9   263.9  9.0
register port    cfg_clk 20    317.1    -5.5    4.4     5000.0 9601.6  4601.6 14.9
scan             cfg_clk 1     149.3    -62.6   -33.7   470.0  9769.4  9299.4 53.0
scan             clk     15    -16.3    137.3   82.7    470.0  704.5   234.5  5.7
================ ======= ===== ======== ======= ======= ====== ======= ====== ===========

The third table gives the outputs. Output SS is the longest clock-to-output
delay at SS, and output FF the shortest (early) one at FF.

================ ======= ===== ========= ========= ====== ======= ====== ===========
Outputs          Clock   Ports Output SS Output FF Budget Allowed Margin Hold margin
================ ======= ===== ========= ========= ====== ======= ====== ===========
cascade output   clk     257   557.9     183.9     330.0  515.6   185.6  38.9
scatterer stream clk     1     450.6     237.2     515.0  622.9   107.9  92.2
register port    cfg_clk 33    204.4     90.0      5000.0 9815.4  4815.4 45.8
scan             cfg_clk 1     257.4     140.1     470.0  9762.3  9292.3 95.9
scan             clk     15    423.6     177.1     470.0  649.8   179.8  32.1
================ ======= ===== ========= ========= ====== ======= ====== ===========

Every setup budget is met with at least 107.9 ps to spare, the least on the
scatterer stream output. The hold margins of the other inputs count from the
views' shortest clock path, as if the chip launched an input that early. That
path (160.4 ps at SS) is about 40 ps shorter than the clock of the earliest
register in run r09; which clock pin it ends at was not traced, so the
reading is pessimistic by an unknown share. Counted that way,
``casc_in_valid`` would miss hold by 10.7 ps at SS, since its hold time is
161.1 ps. Fed from the neighbouring slice, as
it is in the chain, it keeps 87.6 ps, and sign-off, counting from the mean
arrival, meets its hold by 20.6 ps at SS and 19.2 ps at FF (run r09). The
other inputs on ``clk`` keep 2.7 to 9.0 ps, and the chip should keep its own
hold margin on every ``clk`` input. Three kinds of input carry no arc and are not judged:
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

The table below gives the power and supply figures of sign-off run r09, on
the workload run of the testbench (18,053 ns) at TT and 0.7 V.

=================================== =========================================
Figure                              Value
=================================== =========================================
Power on the workload               56.2 mW
Macros                              34.0 mW (61%), of which 16.0 mW (28% of
                                    the total) are the stated macro figures
Clock network                       3.4 mW
Supply current, each rail           80.3 mA (56.2 mW at 0.7 V)
Static drop, VDD                    0.979% (6.85 mV), worst at the list SRAM
Static drop, VSS                    0.947% (6.63 mV), worst at the list SRAM
Left for the chip's grid, VDD       1.02% (7.1 mV) of the 2% budget
Left for the chip's grid, VSS       1.05% (7.4 mV) of the 2% budget
Largest current in one grid segment 2.9 mA (VDD), 4.9 mA (VSS)
=================================== =========================================

The stated macro figures are 4 mW for each delay-line replica and 2 mW for
each other macro. They are added to what the SRAMs' own timing views state
(18.0 mW for the six), which is typical only. The drop is measured with one
feed point of each supply every 50 um in both directions, each on the nearest
M9 strap of its supply (12 points per rail), as a chip grid with a bump of
each supply at that pitch would feed the block. The specification allows 2%
per rail for the chip's grid and the block together, and the block's grid is
designed for at most 1%. The block stays within that share on both rails, so
the chip's grid from the bumps to the straps has just over 1% left on each.

The drop depends on where the bumps lie. The grid's M8 straps sit astride
the chip's bump rows at y = 25 um and every 50 um above. A chip that places
the block with its bump rows elsewhere must move the M8 straps with them, as
section 6 of the document "echo_slice specification" states.

8 Test
======

All flip-flops are scan flip-flops in 16 chains, each from ``scan_in[n]`` to
``scan_out[n]``. In shift mode ``scan_en`` is 1 and both clocks run at
100 MHz. The ASAP7 scan flip-flop has only an inverted output, so each
flip-flop inverts the pattern and a chain of odd length returns it inverted.
The chains are re-ordered along the clock tree's leaves once the tree
stands, and the inverters that the router put on them come in pairs. The table
below gives the chains of the released layout.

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
below lists the figures of run r09 that rest on them.

====================================== =============================================
Figure                                 Value
====================================== =============================================
Setup slack of paths into or out of    107.4 ps at SS, worst at replica 1's address
an SRAM
Hold slack of paths into or out of     10.7 ps at FF, worst at replica 1's write
an SRAM                                data
Macro power                            34.0 mW of the 56.2 mW (section 7)
Static drop and supply current         all figures of section 7
====================================== =============================================

The port timing of section 5 does not rest on them, because in run r09 no
path from or to a port starts or ends at an SRAM.
