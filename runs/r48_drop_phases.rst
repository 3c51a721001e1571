   ============================================================================
   r48_drop_phases.rst
   Static drop at each bump column phase, release 3.0 and the compact
   ============================================================================

======================================================================
r48 Drop at each bump column phase: 3.0 and the first compact layout
======================================================================

1 Run
=====

The chip's bumps lie on a 50 um lattice whose rows sit on the block's M8
straps (y = 25 um and every 50 um above). Along x each slice of a row sees
another phase of the columns, and every earlier drop figure was taken at the
phase of 25 um (design review, finding C1). ``make drop-phases`` wrote the
feed points of each phase from 0 to 45 um in 5 um steps, and ran the power and
drop checks of the 800 ps configuration once for each, five at a time::

   make drop-phases                 release 3.0, GDS c30cf110... (run r44)
   make LAYOUT=compact drop-phases  the first compact layout: the base's grid,
                                    density 0.60, every SRAM tap two levels up

2 Result
========

Drop per rail in percent of 0.7 V at 800 ps. A phase of 40 um or more leaves
three columns on 3.0's 185.5 um die, and a phase of 20 um or more three on
the compact's 170.0 um die.

===== ======= ======= ======= ======= ==========================================
Phase 3.0 VDD 3.0 VSS Compact Compact Worst point of the compact
                      VDD     VSS
===== ======= ======= ======= ======= ==========================================
0     0.853   0.892   0.836   0.928   VSS at a port buffer (84.2, 129.1)
5     0.835   0.855   0.852   0.997   VSS at the same buffer
10    0.830   0.805   0.874   0.934   VSS at the same buffer
15    0.834   0.788   0.930   0.928   VDD at a repair buffer (85.9, 128.8)
20    0.851   0.794   1.410   1.477   VSS at an output buffer (166.6, 91.3)
25    0.871   0.832   1.386   1.257   VDD at an output buffer (167.6, 91.0)
30    0.890   0.831   1.182   1.085   VDD at the same buffer
35    0.962   0.889   1.025   0.983   VDD at the same buffer
40    1.122   1.190   1.101   1.163   VSS at replica 0 (10.5, 44.1)
45    1.154   1.202   1.271   1.366   VSS at replica 0 (10.5, 44.1)
===== ======= ======= ======= ======= ==========================================

Release 3.0's worst phase is 45 um, with 1.154% and 1.202%, over the 1% that
the block's grid is designed for and within the limit of 2%. Its record
figure of 0.871% and 0.832% is that of one phase. The worst point is the
delay-line replica at the west edge, 35 um from the first column. The feed
file of 3.0 now holds the points of that phase, and 3.0's miss of the 1% is
listed in its targets (``make recovery``).

The first compact layout reaches 1.477% at 20 um, where the columns stand at
20, 70 and 120 um and the east strip of 50 um, with replica 1 and the cascade
output buffers, is fed from its west side alone. Its grid was then designed
again (run record r50).
