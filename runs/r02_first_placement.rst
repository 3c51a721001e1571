=======================================
r02 First placement
=======================================

1. Run
======

The RTL at LANES = 8 (commit 4d07cc8) was taken through the layout flow up to
detailed placement: floorplan, taps, power grid, scan swap, timing-driven
global placement, scan stitching, repair and legalization. Timing is at the
slow corner with the scan flops, the clock gates, 5% derates on cells and
nets, 10% on the SRAMs and 28 ps of setup uncertainty, against ideal clocks.
The placed design then went through the floorplan check, the equivalence check
against the RTL, a trial global route and an early sign-off run.

2. Results
==========

The placed block meets the placement target of the design review (finding
R8): setup slack within 5% of the 941 ps period, with room to spare.

=================================  ===========================
Figure                             Value
=================================  ===========================
Die                                185.544 x 144.720 um
Core                               181.224 x 140.400 um
Cells (taps aside)                 41,808
SLVT share of the cells            9.4%
Utilization of the core            48.1%
Scan flops                         10,036
Clock gates                        125 (55 of the RTL)
Scan chains                        15 of 664 or 665 on clk,
                                   1 of 67 on cfg_clk
Setup WNS, TNS                     +11.0 ps, 0
Setup WNS after a trial route      +6.2 ps
Hold WNS, ideal clocks             -7.6 ps
Global route overflow              0
Static drop, all M9 straps fed     0.73% (VDD), 0.79% (VSS)
Cell and macro area                12,227 um2
=================================  ===========================

The tightest paths all lie in the first product stage of the lanes, from a
coefficient register to a partial-product register::

   g_lane[7].u_lane.coefficient_b[2] -> g_lane[7].u_lane.product_b_low[15]    11.0 ps
   g_lane[6].u_lane.coefficient_b[3] -> g_lane[6].u_lane.product_b_low[15]    12.8 ps
   g_lane[6].u_lane.coefficient_b[7] -> g_lane[6].u_lane.product_b_high[20]   13.8 ps

Each stage of the flow is shown below as the placement went on. Slack before
global placement is on unplaced cells, and the scan enable has no buffer tree
until the global placer builds one.

==================  =======  ======  ===========  ==========  =============
Stage               Cells    SLVT    Utilization  Setup WNS   Setup TNS
==================  =======  ======  ===========  ==========  =============
Floorplan           40,316   5.2%    44.2%        +33.6 ps    0
Taps                40,316   5.2%    44.6%        +33.6 ps    0
Scan swap           40,316   5.2%    47.5%        not timed   not timed
Global placement    41,836   9.0%    48.0%        -18.8 ps    -73 ps
Scan stitching      41,804   9.0%    48.0%        -73.5 ps    -371 ps
Detailed placement  41,808   9.4%    48.1%        +11.0 ps    0
==================  =======  ======  ===========  ==========  =============

The same flow on the RTL at LANES = 6 gave a die of 175.230 x 136.080 um,
33,473 cells, 9.1% SLVT and +17.1 ps, so the extra lanes cost no slack.

Both dies follow from the rule of the architecture plan (section 10): cells at
the size of their scan twins, taps and macros fill 48% of a core 1.3 wide for
1 high, as derived below.

=====================================  ===============  ===============
Item                                   LANES = 6        LANES = 8
=====================================  ===============  ===============
Cells, at scan-flop size               5,389.8 um2      6,708.5 um2
Taps and end caps (estimate)           128.1 um2        151.6 um2
Macros                                 5,266.8 um2      5,266.8 um2
Core at 48%                            22,468 um2       25,265 um2
Core, on whole rows and sites          170.910 x        181.224 x
                                       131.760 um       140.400 um
Die, with a 2.16 um margin             175.230 x        185.544 x
                                       136.080 um       144.720 um
=====================================  ===============  ===============

The margin and the core height are multiples of 2.16 um, which is eight rows
and 45 M4 pitches, so that the macros flush with the south and north edges of
the core have their pins on M4 tracks. The scan twins add 15% to the cell
area.

3. Findings and fixes
=====================

The first scan swap copied only the signal pins of each flop onto its scan
twin and left the clock pins open, which the timer took as unclocked flops
with nothing to miss. The stitching stage found it, since it traces every
clock pin to a port. The swap now copies every pin but the supplies, and
checks each scan flop's clock before it saves.

The router's repair at first used the smallest drive strengths and delay
cells that synthesis had barred, because the bar lived only in the synthesis
settings. Every layout stage now sets the same list.

The macro grid first laid its own M5 and M6 straps over each SRAM and joined
them to M9 inside the macro. When a change of the RTL widened the die by
0.54 um, no VSS strap of M9 crossed the 8.36 um counts memory, and the grid
failed with its VSS cut off. The core straps now run on over the macros, whose
obstructions end at M4, and the macro grid only joins M5 to the macros' M4
bars. The grid check of the flow also turned out to warn, not fail, of a part
cut off from the pins, so the flow reads its report and stops on it.

A first drop analysis of the grid, with every M9 strap fed and 81 mW from
the timer's default activity, read 1.77% on VDD, against the 1% that the grid
is designed for. Most of the drop lay on the M1 and M2 rails between M5
straps, so the M5 pitch was halved and the M6 pitch cut by a third. Timing
and routing kept their room, as the table below shows.

=================================  ================  ================  ================
Figure                             M5 4.32, M6 4.32  M5 2.16, M6 4.32  M5 2.16, M6 2.88
=================================  ================  ================  ================
Static drop, VDD                   1.77%             1.07%             0.73%
Static drop, VSS                   1.66%             0.99%             0.79%
Setup WNS, placed                  +12.0 ps          +11.4 ps          +11.0 ps
Setup WNS after a trial route      +10.2 ps          (not run)         +6.2 ps
Global route overflow              1                 (not run)         0
=================================  ================  ================  ================

The equivalence check of the placed netlist gave no answer until both resets
were named and clock gates were allowed to stand for enables. It then proved
the netlist equal to the RTL in about 30 s, with the scan enable held at 0 and
the scan outputs removed.

4. Checks
=========

The results of the checks on this placement are listed below.

==================================  ===============================================
Check                               Result
==================================  ===============================================
Floorplan and scan check            passed, all items
Equivalence, placed netlist to RTL  equivalent (scan enable 0, both clocks, resets)
Early sign-off                      partial, as early runs are: lock, placement,
                                    sdc, constrained and exceptions passed
Constraint that matches nothing     the floorplan stage stops (planted fault)
Unconstrained endpoint              the floorplan stage stops (planted fault)
Overlapping macros                  the macro check stops (planted fault)
Unconnected supply pin or grid      the supply check stops (planted faults)
==================================  ===============================================

5. Not checked
==============

The clock tree is not built, so hold is against ideal clocks and is left to
the repair after the tree. The design was not routed in detail, so there is
no DRC count. The drop figures above are the flow's own estimate with all M9
straps fed and the timer's default activity. The drop with feed points at the
chip grid's pitch, at the workload's power, is left to sign-off.
