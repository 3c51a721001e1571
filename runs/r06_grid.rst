..
   ============================================================================
   r06_grid.rst
   Static drop of the grid, cause and fix
   ============================================================================

=============================
r06 Static drop of the grid
=============================

1 Run
=====

The layout of r05 met the 2% limit on static drop but not the 1% that the
block's grid is designed for (finding R9). Run r06a repeated the grid and drop
checks on that layout, and the drop was split by layer to find its cause. The
grid was then changed in the power grid stage and its settings, the layout was
rebuilt to the GDS by ``make gds THREADS=4``, the feed points were written
again from the final DEF by ``make feed-points``, and run r06b judged the new
layout with ``signoff run signoff/echo_slice.toml --only ir,grid,drc -j 4``.
The first change met the aim on both rails, so no second change was built.

2 Cause
=======

Run r06a gave the figures of r05:

.. code-block:: text

   drop/VDD  1.8684 % (at most 2), 13.1 mV at u_scatter_ingest.u_table0.u_macro (43.604, 121.728)
   drop/VSS  1.513 % (at most 2), 10.6 mV at u_delay_line.u_replica0.u_macro (10.52, 44.064)

The drop was split by layer in copies of the sign-off's solver script. The
resistance of one group of layers was raised by 10%, and ten times the change
of the drop at the worst instance is that group's share. The drop is
proportional to all resistances together, so the shares add up to the whole
drop, here to within 3%. The table below gives the shares at the worst
instance of each rail, before and after the fix.

=====================  ==========  ==========  ==========  ==========
Layers                 VDD r06a    VDD r06b    VSS r06a    VSS r06b
=====================  ==========  ==========  ==========  ==========
M1 to M3, V1 to V3     0.19 mV     0.04 mV     0.13 mV     0.08 mV
M4 and V4 (SRAM bars)  0.87 mV     0.56 mV     0.66 mV     0.69 mV
M5 and V5              0.64 mV     0.43 mV     0.56 mV     0.32 mV
M6                     2.03 mV     0.87 mV     1.74 mV     0.95 mV
V6, M7 and V7          0.82 mV     0.34 mV     0.65 mV     0.34 mV
M8                     2.31 mV     1.83 mV     2.13 mV     1.79 mV
V8                     1.03 mV     0.69 mV     0.84 mV     0.66 mV
M9                     4.88 mV     1.97 mV     3.53 mV     1.79 mV
Sum of the shares      12.77 mV    6.73 mV     10.24 mV    6.62 mV
Drop                   13.08 mV    6.93 mV     10.59 mV    6.83 mV
=====================  ==========  ==========  ==========  ==========

The average drop on VDD was 8.8 mV against 13.1 mV at the worst point, so most
of the drop was common to the whole block. Almost two thirds of it lay on M8,
M9 and the V8 cuts between them. These layers have 0.4 ohm a square, and the
straps were 1.6 um wide at a 12 um pitch. Each bump feeds one point of one M9
strap, and the nearest M8 strap of the same net lay 5 to 7 um away along it,
so the current of a bump, about 7 mA, ran along a single M9 strap before it
could spread. With a 12 um strap pitch the feed points also moved up to 5.2 um
from the bumps, and those of VDD on either side of table 0 stood 60 um apart.

The stacks from M6 to M9 keep about 1 um from the M8 straps, so only 345 of the
735 crossings of M6 and M9 of each net had one. M6 then carried current over
long distances (2.0 mV). The rails, which r02 had made short, took 0.2 mV at
the worst point. The SRAM's own M4 bars took 0.7 mV, since the solver draws a
bar's current at its centre, between two M5 straps.

3 Fix
=====

Trial grids were first built on the routed database of r05 and solved as
sign-off does, with its power per instance and the feed-point rule. The routing
was left as it was, so these are estimates. The trial of the r05 grid gave
exactly 1.87% and 1.51%. The table below lists the main trials.

=========================================================  ==========  ==========
Grid                                                        VDD         VSS
=========================================================  ==========  ==========
r05 grid                                                    1.87%       1.51%
M8 and M9 2.0 um at 12 um                                   1.79%       1.46%
M9 2.0 um at 6 um                                           1.46%       1.14%
M8 and M9 1.6 um at 6 um (most stacks lost)                 21.1%       20.3%
M9 2.0 um at 6 um, M8 2.0 um at 12.5 um under the bumps     1.05%       1.03%
As above, M8 at 10 um                                       1.08%       1.02%
As above, M8 at 12.5 um, M5 0.216 um                        0.99%       0.97%
As above, M6 0.416 um too                                   0.96%       0.93%
=========================================================  ==========  ==========

The change set in the grid's settings and built in r06b is listed below.

* M9 straps of 2.0 um at a 6 um pitch, the widest strap and the closest
  spacing of wide metal that the deck allows (M9.W.5, M9.S.8).
* M8 straps of 2.0 um at a 12.5 um pitch and an offset of 8.84 um, which puts
  a VSS strap at y = 23.5 um and a VDD strap at 26.5 um, and the same pair
  every 50 um above, astride each row of bumps. A denser M8 took more stacks
  than it saved.
* M5 straps of 0.216 um in place of 0.12 um, which gives the vias from M5 to
  M6 four cuts in place of two.
* The stacks from the M2 rails to M5 are held at three cuts, as before, so
  that the wider M5 does not widen their M3 and M4 landings.

There are now 690 stacks from M6 to M9 on VDD and 600 on VSS, against 345
each, and the feed points lie within 3 um of the bumps.

4 Results
=========

Run r06b passed all three checks:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 161 s
   PASS  ir           2 of 2 items passed, 1024 s
   PASS  drc          3 of 3 items passed, 1514 s
   drop/VDD  0.99071 % (at most 2), 6.93 mV at u_range_sort.u_list.u_macro (105.22, 121.728)
   drop/VSS  0.97529 % (at most 2), 6.83 mV at u_scatter_ingest.u_table0.u_macro (43.604, 121.344)

The table below compares the layouts of r05 and r06b. Timing is the flow's own
figure at the end of the finish stage, setup at SS and hold at FF.

====================================  ==================  ==================
Figure                                r05                 r06b
====================================  ==================  ==================
Static drop, VDD                      1.87%, 13.1 mV      0.99%, 6.93 mV
Worst instance, VDD                   table 0             list
Static drop, VSS                      1.51%, 10.6 mV      0.98%, 6.83 mV
Worst instance, VSS                   replica 0           table 0
Average drop, VDD and VSS             8.8 mV, 6.5 mV      3.6 mV, 3.5 mV
Power in the drop analysis            57.4 mW             57.5 mW
Grid check, DRC beyond stock          passed, 0           passed, 0
Global route overflow                 0                   0
Router violations                     0                   0
Setup WNS                             +51.7 ps            +55.3 ps
Hold WNS                              +7.5 ps             +9.7 ps
Placed cells (fill and taps aside)    51,710              53,110
Utilization of the core               51.7%               52.0%
Wire length, vias                     274,151 um,         277,340 um,
                                      441,682             450,299
====================================  ==================  ==================

The stages of r06b are given below, as the flow reads them. TNS was 0 at every
stage from the clock tree on.

==================  =======  ======  ===========  ==========  ===========
Stage               Cells    SLVT    Utilization  Setup WNS   Hold WNS
==================  =======  ======  ===========  ==========  ===========
Detailed placement  41,808   9.4%    48.1%        +11.3 ps    (ideal)
Clock trees         50,555   8.9%    51.2%        +19.5 ps    +10.0 ps
Global route        52,140   11.2%   51.7%        +36.8 ps    +10.0 ps
Detailed route      53,110   11.0%   52.0%        +55.3 ps    +9.7 ps
Finish, with fill   53,110   11.0%   52.0%        +55.3 ps    +9.7 ps
==================  =======  ======  ===========  ==========  ===========

The grid took tracks mainly from M3 to M5, and M7 lost 2% to the added
stacks. The global router's resource and usage of each layer are compared
below with r05.

=====  ==============  ==============  ==============  ==============
Layer  Resource r05    Usage r05       Resource r06b   Usage r06b
=====  ==============  ==============  ==============  ==============
M3     774,257         14.90%          745,712         16.00%
M4     588,140         26.46%          571,692         26.47%
M5     641,129         5.05%           571,322         5.24%
M6     409,254         21.02%          408,971         21.21%
M7     555,762         4.70%           545,720         4.70%
=====  ==============  ==============  ==============  ==============

The placement and clock trees came out slightly different, and after detailed
routing one input of replica 1 missed hold by 1.0 ps. The hold repair then
added 970 buffers and resized 266 cells against the margin of 5 ps, which is
most of the 1,400 cells over r05. A rebuild after an edit of the settings'
comments alone gave the same DEF and GDS, byte for byte.

5 Not met and not checked
=========================

The margin is small, since the VDD drop is 0.07 mV under 7 mV. M8, M9 and V8
still take 4.5 mV of it, and M8 and M9 are at the deck's widest strap.
Widening M6 to 0.416 um gave 0.96% and 0.93% in the trials, for about four
more M6 tracks blocked in every 45. It was not built.

The M8 straps are placed for the bump rows of the feed-point rule, whose first
row lies 25 um above the block's lower edge. If the chip puts the block
elsewhere on its bump lattice, the M8 offset must follow, and the drop was not
analysed for other positions.

M9 now covers two thirds of the block with 1 um gaps, so the chip can no longer
route across the block on M9, and on M8 only in the 7.5 um gaps between the
strap pairs. The integration notes still say that the chip may route over the
block on M8 and M9.

Only the grid, drop and DRC checks ran on the new layout. Timing, routing, LVS,
antenna, power and the other checks of sign-off were not run, and the figures
above for timing and routing are the flow's own. The hand-off views were not
rebuilt, and the pictures of the layout in the documents show the r05 grid.

The kit's deck ran on 57 of the die's 285 windows. Markers in the rules that
stock blocks break too, which are not judged, rose from 40,838 in 12 rules to
45,290 in 13. V2.M3.AUX.2 rose from 8,432 to 25,393, V5.M6.AUX.2 from 5,891 to
9,618 and V7.M8.AUX.2 from 958 to 1,709, while V4.M5.AUX.2 fell from 17,390 to
19. GATE.S.1 (22 markers) is new.
