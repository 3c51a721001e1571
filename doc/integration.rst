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

Releases 3.1 and 4.1, the layouts of 3.0 and 4.0 with the sorter's end
corrected, are the current ones (section 11).

Every figure below names its source. Run r22 is ``make signoff`` of
release 2.0 from a clean checkout. It builds the layout and its views, then
signs the layout off at 941 ps in the main configuration and at 800 ps in the
second configuration, ``echo_slice-1250``. The views that run r22 rebuilt are
equal to the committed views of 2.0, and figures read from the committed LEF
and Liberty files are marked as views of 2.0.

1.1 Release 3.0
---------------

Release 3.0 is the base of 2.1's change, with K1 and K2 fixed, laid out again
to draw less power (specification, sections 15 and 16). Its function at the
ports is that of the base, with the changes of the three items below against
2.1. The chip takes it in place of 2.1 with the same outline, pins, pin order
and supply straps: its abstract (``handoff/3.0/echo_slice.lef``) equals that
of 2.1 byte for byte. The timing views (``handoff/3.0``) are new, and the
port budgets read from them hold at both periods (``make liberty-budget`` and
``make liberty-budget-1250``).

- The core reset acts one cycle later than in 2.1, from the second clock edge
  after the first edge that samples ``rst_n`` low, and ends at the second edge
  after the first edge that samples it high. ``scat_ready`` is 0 in every cycle
  in which the reset acts, so no record is accepted while the logic behind the
  port is in reset (interface, sections 4.2 and 7.1). The power-up rule of
  section 1.2 is unchanged.
- A CTRL write that the register port answers with ACCESS_IN_RESET during a
  core reset may still have set CTRL.HEAD. The master writes CTRL again once
  STATUS.CORE_IN_RESET reads 0, as it must anyway to set CTRL.ENABLE
  (interface, section 8.1). This holds for 2.1 as well.
- ID reads 0xEC51_30_08. The version byte comes from eight tie cells, one per
  bit, so that a later metal-only release can give a new version by moving
  the bits' nets (specification, section 15).

The chip's power budget takes the figures below, from the clean run r44 on
the workload. The SRAM part is the kit's Liberty and the stated macro power,
so it stays an estimate.

=============================== ================= =================
Figure                          941 ps            800 ps
=============================== ================= =================
Power of the block              52.02 mW          58.27 mW
Logic power (without SRAMs)     18.04 mW          21.25 mW
SRAMs, Liberty and stated       33.99 mW          37.02 mW
Static drop, VDD and VSS        0.765%, 0.735%    0.871%, 0.832%
Setup and hold WNS at SS        +149.2, +28.6 ps  +8.2, +28.6 ps
Hold WNS at FF                  +10.2 ps          +10.2 ps
=============================== ================= =================

Against 2.1 the block draws 0.65 mW less at 941 ps and 1.06 mW less at 800 ps.
In sign-off's timing at SS the registers' clock arrives 226.8 ps after the
clock pin on average, with a spread of 26.2 ps, and the SRAMs' clock 10 to
43 ps ahead of that mean (``make recovery``, run r44). The timing views give
the chip an insertion from 168.9 to 236.0 ps at SS and from 104.5 to 142.9 ps
at FF, against 158.6 to 236.0 ps and 97.6 to 144.2 ps in the views of 2.1.

1.2 Release 2.1
---------------

Release 2.1 is the layout of 2.0 rewired in metal only, with spare cells, to fix
the findings H1 to H3 of the document "echo_slice design review" (section 5).
The chip gets the same pins, outline, port budgets and views as with 2.0, and
the views are rebuilt from the changed layout.

The abstract of 2.1 is byte for byte that of 2.0. The Liberty views have the
same pins and the same number of timing arcs (1,410 at each corner), and
about a quarter of their table lines differ, mostly by 0.01 ps, after the
block was extracted again. The port budgets read from the views of 2.1 are
those of 2.0 at both periods (``make eco-liberty-budget``,
``eco-liberty-budget-1250``). The views were rebuilt by the clean run r29.

The table below gives the figures of 2.1 that differ from those of 2.0 in the
sections below, from the clean run r30. Every other figure of this document
is that of 2.0 and holds for 2.1.

============================== ===================== =====================
Figure                         941 ps                800 ps
============================== ===================== =====================
Setup WNS at FF                +272.4 ps             +131.4 ps
Power on the workload          52.7 mW               59.3 mW, ``cfg_clk``
                                                     at 10 ns
Drop, VDD                      0.671% (4.70 mV)      0.760% (5.32 mV)
Drop, VSS                      0.693% (4.85 mV)      0.775% (5.42 mV)
============================== ===================== =====================

Apart from ID and from the outcome of a core reset of the slice alone, the
block is cycle for cycle that of 2.0. ID reads 0xEC51_21_08, because its
version byte now gives the release, where 2.0 and earlier read 0x01
(interface, section 8.2). A core reset of the slice alone keeps CTRL.HEAD, so
a head slice that is reset alone sends its beats again after its
initialization without a register write (finding H2). It also discards the
rest of a table that was open, up to its ``scat_last``, where 2.0 took those
records as a new table (finding H1). A core reset during a configuration
reset, as at power-up, clears CTRL.HEAD and starts the intake with no table
open (interface, section 7.1).

The chip must keep five rules of the interface. The first three came with
release 1.1 and the last two come with 2.1.

- The register port's master lowers ``csr_req`` for at least one
  ``cfg_clk`` cycle while ``cfg_rst_n`` is low. A request held high through
  the whole configuration reset is taken as the abandoned access and not
  started again (interface, section 7.2).
- A slice that is not the head starts its sample cadence only in a cycle that
  follows one without ``casc_in_valid``, so the upstream slice must keep its
  beats on the sample phase while a downstream slice restarts. The head
  slice's ``casc_in_valid`` may still be tied low (interface, section 3.1).
- After a core reset, the master starts core-register accesses once
  STATUS.CORE_IN_RESET reads 0, not from ``scat_ready`` (interface, section
  8.1).
- The head slice's ``rx_valid`` is the phase reference of the chain and must be
  0 in every cycle between sample cycles, so it is 1 only in cycles of one
  parity. Every other slice receives the same pattern a multiple of four
  cycles later, and until its upstream neighbour sends beats its ``rx_valid``
  must also be 0 between sample cycles (interface, section 3.1).
- At power-up ``rst_n`` and ``cfg_rst_n`` are asserted together, with both
  clocks running, and both stay low at the same time for at least five
  ``cfg_clk`` cycles (interface, section 7.4).

1.3 Release 2.0
---------------

Release 2.0 carries the fixes of ECO 1 in its RTL and has a layout of its own,
closed at 800 ps (specification, section 13). For the chip it differs from 1.1
in speed, in the spare cells and in the grid below M9. The block is cycle for
cycle that of 1.1. A sample at the least delay reaches the cascade output
after 26 cycles, a cascade beat after 4, and a table of 256 records takes at
most 1,803 cycles from its last record to the waiting set (testbench of run
r22, at both periods).

The outline, the ports, the signal pins with their shapes, layers and
order, the supply straps and the port budgets are those of 1.1: the abstract
of 2.0 in ``handoff/2.0`` is byte for byte that of 1.1 in ``handoff/1.1``.
The floorplan places every signal pin from a table of the 1.1 layout, and the
main sign-off configuration compares pins, pin order and outline with the 1.1
layout, which make builds from its commit (``make release-1.1-layout``). A
chip routed to the pins of 1.1 takes 2.0 unchanged.

The layout is signed off at two grades, which the table below compares.
The timing views are written from the layout at 800 ps.

========================== ====================== ======================
Condition                  Specification grade    1.25 GHz grade
========================== ====================== ======================
``clk`` period             941 ps                 800 ps
``cfg_clk`` period in use  10 ns                  10 ns
``cfg_clk`` as signed off  10 ns                  8.5 ns
Crossing and reset bounds  941 ps                 800 ps
Sign-off configuration     ``echo_slice``         ``echo_slice-1250``
Result in run r22          SIGNOFF PASS, 31       SIGNOFF PASS, 28
                           checks passed          checks passed
========================== ====================== ======================

The chip runs ``cfg_clk`` at 10 ns at both grades, which is 12.5 periods of
``clk`` at 800 ps. In release 2.0 the locked testbench model answered the
register port within a window that covered at most 11.5 ``clk`` periods per
``cfg_clk`` period, so the 800 ps sign-off of 2.0 ran its testbench and power
workload with ``cfg_clk`` at 8.5 ns, as the table shows. From release 2.1 the
model's window follows the ``cfg_clk`` period, and the testbench, the power
workload and the timing of the 800 ps sign-off all take ``cfg_clk`` at 10 ns
(finding G7 of the document "echo_slice design review", section 4).

The layout holds 490 spare cells in 35 groups, one near the centre of each
tile of a 7 x 5 grid over the core, so that a later fix can be made in metal
only (specification, section 13.6). Every standard cell lies within 30 um of
a group's centre, measured along x and y (26.9 um at most in the final layout
of run r22). The table below gives the cells of
one group and their number in the block, as counted in the final layout of
run r22.

====================== ========= ======== ===============================================
Cell                   Per group In block Use
====================== ========= ======== ===============================================
INVx2_ASAP7_75t_L      3         105      inverter
BUFx2_ASAP7_75t_L      1         35       buffer
NAND2x1_ASAP7_75t_L    2         70       two-input NAND
NOR2x1_ASAP7_75t_L     2         70       two-input NOR
AOI22x1_ASAP7_75t_L    1         35       AND-OR-invert
OAI22x1_ASAP7_75t_L    1         35       OR-AND-invert
SDFHx1_ASAP7_75t_L     2         70       scan flip-flop, clock on the ``clk`` tree
TIEHIx1_ASAP7_75t_L    1         35       ties the group's inputs high
TIELOx1_ASAP7_75t_L    1         35       ties the group's inputs low
====================== ========= ======== ===============================================

A spare cell is named ``spare_r<row>_c<column>_<kind>_<index>``, with row 0
at the south edge and column 0 at the west edge, for example
``spare_r2_c3_nand2_0``. The kinds are ``inv``, ``buf``, ``nand2``,
``nor2``, ``aoi22``, ``oai22``, ``sdff``, ``tiehi`` and ``tielo``. The group's
ties drive the nets ``spare_r<row>_c<column>_high`` and
``spare_r<row>_c<column>_low``. Every data input of a spare cell is on one of
these nets, and every output is open. A metal-only fix can take any of the
logic cells and flip-flops, and moves the inputs that it uses from the tie
nets to its own. The spare flip-flops have their clock pins on the ``clk``
tree, which balances them as sinks like the other registers, so a fix needs no
clock wire. Their D, SI and SE pins are tied low, they have no reset, and they
are off the scan chains until a fix stitches one in. A trial fix on the
final layout joined six spare pins to design nets in metal only, with a
clean route and no cell moved (``make spares-trial``, run r25).

Release 2.0 needs the first three rules of section 1.2, which came with
release 1.1. In 2.0 a core reset of the head slice alone clears CTRL.HEAD and
stops or dephases the whole chain (finding H2).

1.4 Release 1.1
---------------

Release 1.1 is release 1.0 with ECO 1, which fixes the findings F1 to F4 of
the document "echo_slice design review" (section 3) in the routed layout of
1.0 (specification, section 12). Its outline, pins, pin order, supply straps
and clock tree structure are those of 1.0. A full table whose last record
arrives while the previous set waits is sorted at once, so every table sent
after the preceding strobe meets the throughput target. The views of 1.0 are
in ``handoff/1.0`` and those of 1.1 in ``handoff/1.1``.

2 Views
=======

``make views`` writes the hand-off views from the routed block into
``build/flow/views``, and ``make handoff`` copies the abstract and the three
timing views into ``handoff/2.0``. The table below lists the views.

================================ =========== ===========================================================
View                             Committed   Content
================================ =========== ===========================================================
``echo_slice.lef``               yes         abstract with signal pins, obstructions and the M9 supply
                                             straps
``echo_slice_{SS,TT,FF}.lib``    yes         timing at SS, TT and FF, each written in a session of its own
                                             from the functional constraints at 800 ps, without the port
                                             driving cell
``echo_slice.gds``               no          the block with its cells, the SRAMs as empty cells drawn by
                                             their LEF pins (in ``build/flow``)
``echo_slice.v``                 no          the final Verilog netlist with scan and spare cells
``echo_slice.spef``              no          parasitics of the final layout, one file for every corner
                                             because the kit has one set of RC rules
``echo_slice.func.sdc``          no          functional mode with ``clk`` at 800 ps, as timed on the
                                             routed block
``echo_slice.func_941.sdc``      no          functional mode with ``clk`` at 941 ps, as timed on the
                                             routed block
``echo_slice.shift.sdc``         no          shift mode, both clocks at 100 MHz
================================ =========== ===========================================================

The two functional SDC views differ only in the period of ``clk`` and in the
bounds on the clock crossings and the resets, which are one period of ``clk``.
Both are written by the same make rule from ``constraints/echo_slice.func.sdc``,
the second with ``CLK_PERIOD_PS`` set to 941. Their port delays refer to the
clock pin of the register that the tree reaches nearest the mean arrival, so
they hold for the routed block and no other.

Each committed view starts with a comment saying that ``make views`` generates
it, and ``make handoff`` refuses a view that names one of the tools or a path
of the kit. The main sign-off configuration's ``rebuilt`` check requires each
committed view to equal the one just built, with Liberty figures within 1% or
0.5 ps, and it passed on all four views in run r22.

3 Outline, pins and supply
==========================

The outline is 185.544 x 144.720 um, fixed at RTL freeze and recorded in
``signoff/outline.txt``. The table below counts the signal pins of the
committed LEF by edge and layer (views of 2.0).

====== ==== ==== ==== ==== ===== ======================================================
Edge   M4   M5   M6   M7   Total Ports
====== ==== ==== ==== ==== ===== ======================================================
west   167       123       290   ``rx_*``, ``casc_in_*``, between y = 88.2 and 106.7 um
east   150       107       257   ``casc_out_*``, between y = 88.2 and 105.2 um
north       79        68   147   ``scat_*`` (x = 47.8 to 88.7 um), ``chirp_strobe``
                                 (x = 93.9 um), register port, ``cfg_clk`` and
                                 ``cfg_rst_n`` (x = 144.0 to 155.6 um)
south       34        1    35    ``clk`` (x = 91.2 um), ``rst_n``, ``scan_en``,
                                 ``scan_in``, ``scan_out``
total  317  113  230  69   729
====== ==== ==== ==== ==== ===== ======================================================

The abstract of 1.1 (``handoff/1.1/echo_slice.lef``) is byte for byte the
same file, so every pin has the shape, layer and place that it had in 1.1.

The abstract obstructs M1 to M9 over the whole outline, so the chip routes no
signal across the block and reaches its pins only at the edges. The supply
pins are the block's vertical M9 straps, 30 for each rail, 2.0 um wide at a
pitch of 6 um and running from y = 2.151 to 142.569 um. VSS straps start at
x = 4.16 um and VDD straps at x = 7.16 um, so the two rails alternate every
3 um. The supply pins and the obstructions are the same as in the abstract of
1.1. The grid below M9 is stronger than that of 1.1 (specification, section
13.5), which the chip does not see except in the drop of section 7.

4 Clocks and resets
===================

The period of ``clk`` is 800 ps at the 1.25 GHz grade and 941 ps at the
specification's grade, and ``cfg_clk`` runs at 10 ns. The two are asynchronous,
and the block synchronizes every value that crosses between them. Both
resets are active low and asynchronous at the pin, and each is synchronized
inside the block in its own domain. ``cfg_rst_n`` must stay low for at least
three ``cfg_clk`` cycles. From release 2.1 both resets are asserted together
at power-up (section 1.2).

The table below gives the clock arrival at the block's flip-flops from the
clock pin, as sign-off timed it in run r22. The skew is the spread of these
arrivals. The ``clk`` rows count the 9,971 flip-flops of the design and the
70 spare flip-flops, whose arrivals lie inside the same span (208.2 to
231.0 ps at SS). The tree is the same at both periods, and so are the
figures. All times are in ps.

======== ====== ========== ======== ======= ======= =========
Clock    Corner Flip-flops Earliest Mean    Latest  Skew
======== ====== ========== ======== ======= ======= =========
clk      SS     10,041     203.1    217.1   232.3   29.3
clk      TT     10,041     149.0    160.7   172.7   23.7
clk      FF     10,041     116.3    128.7   141.1   24.9
cfg_clk  SS     68         58.7     59.1    60.0    1.3
cfg_clk  FF     68         34.0     34.7    36.0    1.9
======== ====== ========== ======== ======= ======= =========

The worst clock slew at a flip-flop is 21.6 ps at TT, against a limit of
60 ps. The registers at the ports lie within 14.0 ps of the mean arrival at
SS, against sign-off's bound of 47.1 ps at 941 ps and 40.0 ps at 800 ps.
Port budgets count from the mean arrival, so the chip's tree should deliver
``clk`` to every slice's clock pin at the same time. The timing views give
the clock tree as a span from its shortest to its longest path (section 5),
which takes in the clock pins of the SRAMs and clock gates as well. They
count from a clock pin with no port driver, whereas sign-off drives every
port with ``BUFx2_ASAP7_75t_L``. The views' shortest ``clk`` path at SS is
158.6 ps, 44.5 ps ahead of the earliest flip-flop in run r22, and on
``cfg_clk`` the views are up to 10.8 ps earlier.

5 Port timing
=============

``scripts/liberty_budget.py`` reads the committed SS and FF timing views as
the chip's timer will, and judges each interface against its budget.
``make liberty-budget`` judges it with ``clk`` at 941 ps, and
``make liberty-budget-1250`` at 800 ps. A budget is the share of the period
that the outside of the block may take, counted from the mean clock arrival
at the block's registers. The views do not give that mean, so each check
counts from the end of the views' clock tree span that is worse for it. The
figures are read at an input transition of 20 ps and an output load of 10 fF.
The script fails when a figure is missing or a budget is missed. Both targets
passed on the committed views of 2.0, and the tables below were printed by
them. All times are in ps.

The first table gives the views' clock tree span.

======= ====== ======== ======= ====== ========
Clock   Corner Shortest Longest Spread Midpoint
======= ====== ======== ======= ====== ========
clk     SS     158.6    236.0   77.4   197.3
clk     FF     97.6     144.2   46.7   120.9
cfg_clk SS     47.9     53.8    5.9    50.8
cfg_clk FF     29.9     34.0    4.1    31.9
======= ====== ======== ======= ====== ========

The second table gives the inputs with ``clk`` at 941 ps. Setup and hold are
the worst of the interface's ports against the clock pin. Allowed is the
longest outside delay that the view leaves after the setup uncertainty
(28 ps), and the margin is what remains of it beyond the budget. The hold
margin is the slack for an outside delay of 0 after the hold uncertainty
(10 ps), the worse of SS and FF. The cascade input is fed only by the cascade
output of the neighbouring slice, so its hold margin is that output's
earliest clock-to-output less the hold time and the uncertainty, at the same
corner, with both slices' clock pins reached at once.

================ ======= ===== ======== ======= ======= ====== ======= ====== ===========
Inputs           Clock   Ports Setup SS Hold SS Hold FF Budget Allowed Margin Hold margin
================ ======= ===== ======== ======= ======= ====== ======= ====== ===========
sample input     clk     33    64.0     125.9   80.1    376.0  613.0   237.0  7.4
cascade input    clk     257   78.9     127.3   81.0    330.0  598.1   268.1  95.4
scatterer stream clk     66    9.2      122.5   81.2    515.0  667.8   152.8  6.4
chirp strobe     clk     1     -36.9    113.0   76.8    470.0  713.9   243.9  10.7
register port    cfg_clk 20    355.3    -3.2    3.2     5000.0 9563.0  4563.0 16.7
scan             cfg_clk 1     44.6     6.8     1.9     470.0  9873.6  9403.6 18.0
scan             clk     15    -9.1     134.5   79.0    470.0  686.1   216.1  8.6
================ ======= ===== ======== ======= ======= ====== ======= ====== ===========

The third table gives the outputs with ``clk`` at 941 ps. Output SS is the
longest clock-to-output delay at SS, and output FF the shortest (early) one
at FF.

================ ======= ===== ========= ========= ====== ======= ====== ===========
Outputs          Clock   Ports Output SS Output FF Budget Allowed Margin Hold margin
================ ======= ===== ========= ========= ====== ======= ====== ===========
cascade output   clk     257   529.4     186.4     330.0  542.2   212.2  32.2
scatterer stream clk     1     376.9     213.2     515.0  694.7   179.7  58.9
register port    cfg_clk 33    186.4     88.1      5000.0 9833.5  4833.5 44.1
scan             cfg_clk 1     225.2     122.1     470.0  9794.6  9324.6 78.1
scan             clk     15    383.4     175.6     470.0  688.3   218.3  21.4
================ ======= ===== ========= ========= ====== ======= ====== ===========

With ``clk`` at 800 ps the views' figures, the budgets and the hold margins
stay as above, and only what is allowed outside on ``clk`` shrinks by the
141 ps. The ``cfg_clk`` rows do not change. The table below gives the ``clk``
rows of ``make liberty-budget-1250``.

================ ========= ===== ======= ======
Interface        Direction Ports Allowed Margin
================ ========= ===== ======= ======
sample input     in        33    472.0   96.0
cascade input    in        257   457.1   127.1
scatterer stream in        66    526.8   11.8
chirp strobe     in        1     572.9   102.9
scan             in        15    545.1   75.1
cascade output   out       257   401.2   71.2
scatterer stream out       1     553.7   38.7
scan             out       15    547.3   77.3
================ ========= ===== ======= ======

Every setup budget is met at both periods. At 941 ps the least margin is
152.8 ps, and at 800 ps it is 11.8 ps on the scatterer stream input and
38.7 ps on its output (``scat_ready``), so the scatterer stream is the
interface that the 1.25 GHz grade makes tight. Sign-off, counting from the
mean arrival, gives the same picture: at 800 ps the worst setup end of the
block is ``scat_data[21]`` into its port register, with 13.7 ps at SS, and
``scat_ready`` keeps 93.7 ps (run r22). The other interfaces on ``clk`` keep
71 ps or more at 800 ps in the views.

Every hold margin is positive. The margins of the inputs other than the
cascade count from the views' shortest clock path, as if the chip launched an
input that early. That path is 44.5 ps shorter at SS than the clock of the
earliest flip-flop in run r22 (section 4). It ends at a clock pin that the
tree reaches before any flip-flop, perhaps an SRAM's or a clock gate's; which
one was not traced, so the reading is pessimistic by an unknown share.
The tightest is the scatterer stream with 6.4 ps, then the sample input with
7.4 ps and the scan inputs with 8.6 ps. Sign-off, counting from the mean
arrival, meets the hold of every input on ``clk`` at FF by 23.2 ps or more
(``casc_in_data[103]``; ``scat_data`` 23.7 ps, run r22), and of the register
port by 11.6 ps. The chip should keep its own hold margin on every ``clk``
input. Fed from the neighbouring slice, as it is in the chain, the cascade
input keeps 95.4 ps. Three kinds of input carry no arc and are not judged:
``csr_wdata[31:8]`` is read by no register, ``scan_en`` is 0 in functional
use, and ``rst_n`` and ``cfg_rst_n`` are asynchronous. The views leave out
the constraints' exceptions that name a ``-to`` point. These bound only paths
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

The table below gives the power and supply figures of run r22 at TT and
0.7 V, each from the sign-off configuration of its period, on that
configuration's workload. The 800 ps workload of run r22 ran ``cfg_clk`` at
8.5 ns.

=================================== ============================ ============================
Figure                              941 ps                       800 ps
=================================== ============================ ============================
Power on the workload               52.7 mW                      58.9 mW
Macros                              34.0 mW                      37.0 mW
Clock network                       3.3 mW                       3.9 mW
Leakage                             0.87 mW                      0.87 mW
Supply current, each rail           75 mA                        84 mA
Static drop, VDD                    0.671% (4.70 mV), worst at   0.759% (5.31 mV), worst at
                                    a clock buffer at            the same buffer
                                    (91.3, 103.4) um
Static drop, VSS                    0.694% (4.86 mV), worst at   0.772% (5.40 mV), worst at
                                    table 0                      table 0
Left for the chip's grid, VDD       1.33% (9.3 mV) of the 2%     1.24% (8.7 mV) of the 2%
Left for the chip's grid, VSS       1.31% (9.1 mV) of the 2%     1.23% (8.6 mV) of the 2%
Largest current in one grid segment 2.9 mA (VDD), 5.2 mA (VSS)   3.2 mA (VDD), 5.7 mA (VSS)
=================================== ============================ ============================

The supply current of each rail is the power on the workload divided by
0.7 V. The macros' power is the stated figure of 4 mW for each delay-line
replica and 2 mW for each other macro, added to what the SRAMs' own timing
views state, which is typical only. The drop is measured with one feed point
of each supply every 50 um in both directions, each on the nearest M9 strap
of its supply (12 points per rail), as a chip grid with a bump of each supply
at that pitch would feed the block. The specification allows 2% per rail for
the chip's grid and the block together, and the block's grid is designed for
at most 1%. The block stays within that share on both rails at both periods.
The largest segment currents lie on M9 straps.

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
stands, and the inverters that the router put on them come in pairs.

The table below gives the chains of the 2.0 layout. The lengths and
inversions were traced in the final layout of run r22 by the chain tracer of
``scripts/scan_shift.py``, and the scan shift simulation of run r22 shifted
a pattern through every chain of the routed netlist and passed.

======= ====== ======== =============================================
Clock   Length Output   Chains
======= ====== ======== =============================================
clk     665    inverted 0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13
clk     664    true     3, 7, 11, 14
cfg_clk 68     true     15
======= ====== ======== =============================================

The chains hold 10,039 flip-flops. The 70 spare flip-flops are scan
flip-flops too, but they are on no chain, and the chain tracer and the scan
shift allow for them by their names. A fix that takes one can stitch it into
a chain, which changes that chain's length.

9 Estimates
===========

The SRAM macros have a typical timing view only, which sign-off derates by
10% (from release 3.1 their setup and hold checks too), and their power is
the stated figure added to that view. The table
below lists the figures of run r22 that rest on them.

====================================== ================================ ================================
Figure                                 941 ps                           800 ps
====================================== ================================ ================================
Setup slack of paths into or out of    +184.1 ps at SS, worst from the  +43.1 ps at SS, the same path
an SRAM                                counts memory's read data to its
                                       write data
Hold slack of paths into or out of     +8.9 ps at FF, worst at table    +8.9 ps at FF, the same path
an SRAM                                0's write data
Macro power                            34.0 mW                          37.0 mW
Static drop and supply current         section 7                        section 7
====================================== ================================ ================================

The port timing of section 5 does not rest on them, because in run r22 no
interface's worst path starts or ends at an SRAM.

10 Compact derivative (release 4.0)
===================================

Release 4.0 is release 3.0 in a smaller outline (specification, section 17).
Its function, ports, port order on each edge, timing modes, scan chains and
ID version (0x30) are those of 3.0, so the chip takes it in place of 3.0 with
a new abstract (``handoff/4.0/echo_slice.lef``) and new timing views
(``handoff/4.0``). The port budgets read from those views hold at both
periods (``make compact-liberty-budget``, ``make compact-liberty-budget-1250``).

10.1 Outline and pins
---------------------

The outline is 169.992 x 131.760 um (22,398 um2), recorded in
``signoff/outline_compact.txt``. Eight slices in a row at this width take
1,359.9 um, against 1,484.4 um for 3.0. The table below gives the signal pins
of the compact abstract by edge. Each edge holds the ports of 3.0 in the same
order and on the same layers.

====== ===== ====================================================================
Edge   Pins  Ports and places
====== ===== ====================================================================
west   290   ``rx_*``, ``casc_in_*``, y = 88.2 to 106.7 um, as in 3.0
east   257   ``casc_out_*``, y = 88.2 to 105.2 um, as in 3.0
north  147   ``scat_*`` (x = 39.4 to 80.2 um), ``chirp_strobe`` (x = 83.6 um),
             register port, ``cfg_clk`` and ``cfg_rst_n`` (x = 132.6 to 144.3 um)
south  35    ``clk`` (x = 83.6 um), ``rst_n`` (x = 87.6 um), ``scan_en`` (x = 96.7 um),
             ``scan_in`` and ``scan_out`` (x = 24.4 to 145.5 um)
====== ===== ====================================================================

The supply pins are the block's vertical M9 straps, 2.0 um wide at a pitch of
6 um, running from y = 2.151 to 129.609 um. VSS straps start at x = 4.16 um
and VDD straps at x = 7.16 um, as in 3.0, 28 for each rail.

10.2 Bumps and drop
-------------------

The grid's M8 straps sit astride the chip's bump rows at y = 25 um and every
50 um above, as in 3.0, and the chip must keep its bump rows there. The
columns may fall at any phase along x, since the slices of a row sit at the
chip's own pitch, so the drop is judged at the worst phase, found in 5 um
steps. It is 45 um for both layouts, and the feed files of both hold it (run
records r48 and r50). The table below gives the drop at that phase from the
clean run r51.

=============================== ================= ================= ================= =================
Layout and rail                  941 ps            800 ps            Left for the chip Left for the chip
                                                                     at 941 ps         at 800 ps
=============================== ================= ================= ================= =================
4.0, VDD                        0.951%            1.077%            1.049%            0.923%
4.0, VSS                        1.018%            1.150%            0.982%            0.850%
3.0, VDD (run r51)              1.051%            1.154%            0.949%            0.846%
3.0, VSS (run r51)              1.094%            1.202%            0.906%            0.798%
=============================== ================= ================= ================= =================

The worst points of 4.0 are the input buffers of the west edge, 45 um from
the nearest column, and those of 3.0 the delay-line replica at the west edge.
Both layouts are over the 1% that the block's grid is designed for at this
phase, and within the specification's 2%, so the chip's grid has less than
its planned 1% at that phase. Every drop figure of earlier releases in these
notes is that of the phase of 25 um.

10.3 Power
----------

The table below gives the compact's power on the sign-off workload, from the
clean run r51. The SRAM part is the kit's Liberty and the stated macro power,
so it stays an estimate.

=================================== ============================ ============================
Figure                              941 ps                       800 ps
=================================== ============================ ============================
Power of the block                  51.98 mW                     58.21 mW
Macros (estimate)                   33.99 mW                     37.02 mW
Logic (power less the macros)       17.99 mW                     21.19 mW
Clock power                         2.99 mW                      3.52 mW
Leakage                             0.88 mW                      0.88 mW
Supply current, each rail           74 mA                        83 mA
=================================== ============================ ============================

The block draws no more than release 3.0 (52.02 and 58.27 mW in run r44),
which is the figure that the chip's power budget already holds.

11 Releases 3.1 and 4.1
=======================

Releases 3.1 and 4.1 are the layouts of 3.0 and 4.0 with the end of a sort
corrected and the SRAM checks derated (specification, section 18). The chip
takes 3.1 in place of 3.0 and 4.1 in place of 4.0. Each abstract equals that
of the release before byte for byte, so outline, pins, pin order, supply
straps and bump rows stay. The timing views are new (``handoff/3.1``,
``handoff/4.1``), and the port budgets read from them are met at both
periods.

At the ports, ID reads 0xEC51_31_08. A table whose ``scat_last`` is accepted
in the first cycle in which the previous set waits is now timed, so
SORT_CYCLES gives its own T_sort, and SCENE_STATUS[1] reads 0 from that cycle
on (interface, section 4.4). Nothing else changes at any port, and no sort
takes a cycle more or less.

The table below gives the figures of the clean run r56 that differ from those
of 3.0 and 4.0. Power, drop and supply current are those of the releases
before.

=============================== ===================== =====================
Figure                          3.1                   4.1
=============================== ===================== =====================
Hold WNS at FF                  +6.2 ps               +9.6 ps
Hold into the SRAM inputs, FF   not measured          +10.3 ps
Placed cells                    45,804                46,888
ID version                      0x31                  0x31
=============================== ===================== =====================
