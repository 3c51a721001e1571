   ============================================================================
   r50_compact_layout_runs.rst
   Grid, placement and tree trials of the compact layout
   ============================================================================

=====================================================================
r50 Compact layout: grid, placement and tree trials
=====================================================================

1 Runs
======

Each trial was a full build of the compact layout (``make LAYOUT=compact
gds``, four threads) in a copy of the working tree with a few settings added
to ``flow/settings_compact.tcl``, from the netlist of release 3.0. Each that
routed was judged at 800 ps by sign-off's power and drop checks at phases of
the bump columns (``make LAYOUT=compact drop-phases PHASES=...``), and three
by a DRC draw (``signoff run ... --only drc``). The first compact layout of run
record r48 is the reference: the base's grid, density 0.60, skew bound 25 ps.

2 Result
========

Power and drop are at 800 ps; drop is the worse rail at the phase given, in
percent of 0.7 V. GR is the global route length, or the overflow that stopped
the run. AUX.2 is the stock AUX.2 markers of the default draw.

===== ====================================== ============= ========= ========== ========== ========
Trial Change against the reference           GR            Power     Drop at 20 Drop at 45 AUX.2
===== ====================================== ============= ========= ========== ========== ========
ref   (run r48)                              400,296 um    58.853 mW 1.477%     1.366%
G1    M8 pairs every 6.25 um                 400,184 um    59.106 mW 1.164%     1.057%
P1    G1, density 0.68                       382,460 um    58.891 mW
P2    G1, density 0.76                       2 edges over
P3    P1, skew bound 45 ps                   380,797 um    58.286 mW
G2    P1, M6 0.832 um                        3 edges over
G3    P1, full arrays at M5 to M6            380,804 um    58.228 mW 1.053%     1.027%     82,000
G4    P1, M7 1.2 um, 4 columns of V6         385,579 um    58.771 mW 1.019%     1.074%     69,900
G5    G4, P3's bound, M6 0.624 um            1 edge over
G7    P3, M7 0.64 um, 2 x 4 at M5 to M6      377,687 um    58.342 mW 1.083%     1.049%     51,400
P4    G7, setup margin 0, hold margin 10 ps  1 edge over
G8    G7, M5 0.504 um                        1 edge over
G10   G7, M6 0.624 um, shares 0.31 and       380,455 um    58.045 mW 1.075%     1.228%
      0.665, M7 to M8 and M9 cuts 2 x 4
G11   G10, 4 x 4 at M5 to M6                 379,386 um    58.013 mW 1.068%     1.222%
G12   G7, M6 0.624 um, shares 0.31 and 0.665 380,484 um    57.967 mW 1.003%     1.148%
T1    G12, table 0 three levels up           1 edge over
R51   G12, no row pieces under 3 um          382,043 um    58.210 mW 0.996%     1.150%     51,767
M10   R51, routed setup margin 10 ps         382,043 um    58.362 mW
M8    R51, routed setup margin 8 ps          382,043 um    58.210 mW
M7    R51, routed setup margin 7 ps          382,043 um    58.210 mW
===== ====================================== ============= ========= ========== ========== ========

G4 also broke the deck's width limit of M7 (0.64 um, 47 judged markers), so
its figures only show what wider M7 would give.

3 Cause and fix
===============

**Grid.** The first layout's worst drop was at the far end of a strip fed
from one column: the east strip at 20 um, and the west strip at 45 um. Denser
M8 pairs carried more of that current sideways (G1). Full via arrays between
M5 and M6 took 10% more off (G3), but added 36,000 stock markers. M7 at the
width limit and 2 x 4 cuts at the M5 to M6 crossings (G7) kept within the
marker budget. M6 half as wide again (G12) routed once the north macros gave
the corner below the counts more room, and took the drop at 20 um under 1%.
Cutting the cuts between M7 and M8 or M9 to pay for more M5 to M6 cuts made
the drop worse (G10, G11). The west strip at 45 um stays at 1.150%, with the
worst point at the input buffers of the west edge.

**Routing.** Global routing was tightest at 112 to 116% in the corner below
the counts, where the register port's wires pass to its pins east of them, in
every trial with the shares of 0.32 and 0.68, and it overflowed there with
wider M5 or M6 straps (G2, G5, G8). The shares of 0.31 and 0.665 move the
counts 2.5 um west, and the tightest spot of the final layout is 114% at
(85.5, 125.4) um, in the gap between table 1 and the list.

**Power.** The reference drew 0.59 mW more than 3.0 at 800 ps, mostly setup
repair buffers (1,897 against 1,272 in 3.0). Density 0.68 shortened the
routes and removed most of them (P1), but the tree builder then added about
200 balancing buffers (1,045 clock buffers against 840) and 0.5 mW of clock
power. It reported that a bound of about 45 ps left room for what routing
adds, and with that bound the tree had 847 buffers again (P3). The shares of
G10 to G12 drew about 0.3 mW less than G7, most of it in the logic outside
repair and clock cells, and their SLVT share fell from 18% to 12%. Power moves by 0.2 to 0.5 mW between trials that differ
in little, so every figure is that of its own build.

**Setup at 800 ps.** The layout of R51 (clean run r51) missed setup at SS
at 800 ps by 3.9 ps in sign-off, on ``scat_data[17]`` to its input register,
where the routed repair had seen +2.6 ps: hold repair had made the port's
buffer a delay cell, which drives 9.3 fF of wire. The routed repair now keeps
a setup margin, and hold repair may not spend it. A margin of 10 ps resized
169 cells and added 825, and drew 58.362 mW at 800 ps, over the goal of 58.3
mW. Margins of 7 and 8 ps took 31 resizes, as without a margin, and gave
+4.1 and +3.7 ps in sign-off at 800 ps with 51.98 and 58.21 mW; the compact
keeps 7 ps.

**Spares.** The final shares left 1.4 um of row between the halos of table 1
and the list. A repair buffer placed there lay 35.2 um from its nearest spare
group, and the check failed. Row pieces under 3 um are now dropped, and the
reach is 27.2 um.

4 Not done
==========

T1, the tree trial of C4 on the final settings, stopped at global routing,
so its port budgets come from run record r49 alone. No trial took the drop at
45 um under 1% within the marker budget and the deck's widths.
