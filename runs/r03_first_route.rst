=======================================
r03: First route and sign-off
=======================================

1. Run
======

The placement of r02 was taken on through the clock trees, global and
detailed routing, fill and the GDS merge, and the routed block went through
one whole sign-off run. The failing items whose cause lay in the layout or the
configuration were then mended, the flow was run again from the power grid,
and the checks that the changes touch were run again.

From the clock tree on, every stage opens the slow (SS) and the fast (FF)
corner together, and repair works on both. The port budgets follow the mean
clock arrival once the tree stands. The figures below are those of the final
layout, after the fixes of section 4.

2. Results
==========

The table below gives the main figures of the final layout. Timing is that of
sign-off, on its own extraction, in the functional mode.

=================================  ===========================
Figure                             Value
=================================  ===========================
Stage reached                      GDS, with fill
Die, core                          185.544 x 144.720 um,
                                   181.224 x 140.400 um
Placed cells (fill and taps aside) 51,710
Hold buffers                       8,581
Cell and macro area                13,142 um2 (with taps)
Utilization of the core            51.7%
Setup WNS, TNS (SS)                +102.7 ps, 0
Hold WNS (FF)                      +6.5 ps
Hold WNS (SS)                      +20.3 ps
Clock latency (SS), skew, slew     232 ps, 27.6 ps, 28.9 ps
Global route overflow              0
Router violations, DRC markers     0, 0
Wire length, vias                  274,151 um, 441,682
Static drop, VDD and VSS           1.87%, 1.51%
=================================  ===========================

The next table follows the layout through the stages, as the flow itself
reads it. Setup is at SS and hold at FF. Up to global route the wires are
estimated, and from detailed route on they are extracted.

==================  =======  ======  ===========  ==========  ===========
Stage               Cells    SLVT    Utilization  Setup WNS   Hold WNS
==================  =======  ======  ===========  ==========  ===========
Detailed placement  41,808   9.4%    48.1%        +10.7 ps    (ideal)
Clock trees         50,214   8.9%    51.1%        +6.2 ps     +9.5 ps
Global route        51,710   11.1%   51.7%        +30.0 ps    +10.0 ps
Detailed route      51,710   11.1%   51.7%        +51.7 ps    +7.5 ps
Finish, with fill   51,710   11.1%   51.7%        +51.7 ps    +7.5 ps
==================  =======  ======  ===========  ==========  ===========

TNS was 0 at every stage from the tree on. The flow reads setup about 50 ps
worse than sign-off and hold about 1 ps better.

The clock tree of ``clk`` has 520 buffers over 9,969 sinks, with 240 to
259 ps of latency and 19 ps of skew as the tree builder measures it (58 ps by
the timer, derates included). That of ``cfg_clk`` has 6 buffers over 67 sinks.
Of the 8,581 hold buffers, 7,220 came with the tree, and 4,137 drive a scan
input directly. The short links of the scan chains take most of them.

3. Sign-off
===========

The whole run ended in SIGNOFF FAIL, with 25 checks passed and four failed.
Slack, electrical limits, LVS, routing, the drop and the bench all passed.

.. code-block:: text

   FAIL  structure  fail unread_input: 24 unread inputs not listed under [[allow]]
   FAIL  clocks     fail slew/func/TT: 107.21 ps (at most 60), u_scatter_ingest.in_valid$_SDFF_PP0_/CLK; 2 of 10036 pins over
   FAIL  drc        fail rule/M7.W.2: 169 of 'Max. horizontal width of M7 : 640nm' at (67.76, 38.60)
   FAIL  drc        fail rule/V6.S.1-2-3: 1937 of 'Min. spacing between V6 : 45nm' at (67.60, 38.60)
   ERROR record     error run: runs/signoff.csv has no row for echo_slice
   SIGNOFF FAIL echo_slice (not signed off): 25 passed; failed: structure, drc, clocks, record

The affected checks were run again on the mended layout (structure, clocks,
drc, slack, electrical, routing, lvs, ir, placement, grid, parasitics and
macros), and all passed. The record check stays open, as section 6 says.

4. Findings and fixes
=====================

4.1 Unread write data
---------------------

The register port takes 32 bits of write data, but no register has a field
above bit 7, so synthesis leaves ``csr_wdata[31:8]`` without loads. The bits
are now listed under ``[[allow]]`` with that reason. The router's timer also
takes such a port as an unconstrained endpoint once its input delay has a
reference pin, so the constraint check of the late stages leaves these ports
out by name.

4.2 Clock slew at the SRAM leaf
-------------------------------

The SRAM clock pins are taken off before the tree and hung on the register
tree after it. At first each SRAM pin was joined to the leaf net nearest to
it, and both scatterer tables landed on one leaf with 41 and 20 um of extra
wire. The two registers on that leaf saw 107 ps of slew at TT. Each SRAM now
gets a buffer of its own, of the leaf buffer's size, placed beside that
buffer and fed from the same net, so the leaf keeps its load and the SRAM
keeps the registers' latency. The worst register clock slew fell to 29 ps.

4.3 Via arrays of the grid above M6
-----------------------------------

The M6 straps reach M9 through stacked vias. Their V6 cuts stood 34 nm apart
across, where the deck wants 45 nm, and the M7 landing of each stack was the
full 1.6 um of the M9 strap, over the 0.64 um that M7 allows across. The
connection now has a cut pitch of 0.34 um across and at most two columns,
which gives 52 nm between cuts and a landing 0.628 um wide. The drop on VDD
rose from 1.82% to 1.87%, within the limit of 2%. The change reached the
placement too, whose setup WNS moved from +11.0 to +10.7 ps.

4.4 Faults found in the flow
----------------------------

Placement left 686 ports on their logic with no buffer between, where
sign-off wants a buffer at every port that switches. The clock tree stage now
buffers every input and output port ahead of the tree.

Global route at a layer adjustment of 0.25, and at 0.20 once the grid had
changed, ended with one gcell edge over its capacity by one track, and the
router accepts that without an error. The stage now reads the router's
congestion table and stops on any overflow, and the adjustment is 0.15, which
routes with none before and after repair.

In the first run the worst hold slack at FF fell from +10.0 ps on the
global-route estimates to -4.2 ps on extracted wires, on a long wire into
replica 1. The routing stage now judges hold on extracted wires, and where it
misses 5 ps it pads the ends and routes the touched nets again. In the first
run that round added 987 buffers and brought hold to +9.1 ps. On the final
layout it read +7.5 ps, so no round was needed.

In the router's session an extraction reaches the timer only through its
timing option or a SPEF read back, so the first reports after routing showed
slack without wires. The late stages now time on the extraction itself.

5. Changes
==========

The table below lists the fixes and the figures they moved, from the whole
run to the run of the affected checks.

=================================  ================  ================
Figure                             Whole run         After the fixes
=================================  ================  ================
Unread inputs not listed           24                0
Register clock slew at TT          107.2 ps          28.9 ps
Clock skew, worst corner           42.2 ps           27.6 ps
Port skew, worst corner            32.9 ps           13.2 ps
DRC markers beyond stock rules     2,106             0
Setup WNS (SS)                     +95.5 ps          +102.7 ps
Hold WNS (FF)                      +8.8 ps           +6.5 ps
Static drop, VDD                   1.82%             1.87%
Placed cells                       53,199            51,710
Wire length                        276,623 um        274,151 um
=================================  ================  ================

6. Open and not checked
=======================

The record check fails, as ``runs/signoff.csv`` has no row for the block. It
is written by a whole run with ``--record`` on the final layout, which was not
made, and it stands in the pending list.

The DRC deck ran on 57 of the die's 285 windows of 10 um, as it does on a
block of this size. A second draw of 57 windows with another seed passed as
well, and the two draws may share windows. The rest of the die was not
checked by the deck. The router's own check found nothing over the whole die.

The static drop of 1.87% meets the limit of 2% but not the grid's design aim
of 1%. It peaks at scatterer table 0 on the north edge, with the chip grid's
feed points 50 um apart, where r02 read 0.73% with every M9 strap fed. The
grid was left as it is.

The SRAM views are typical only, so paths through the SRAMs are estimates at
SS and FF, with the doubled derate of the constraints. ASAP7 has no antenna
rules and one set of RC rules, so the antenna check does not apply and one
extraction serves both corners.
