..
   ============================================================================
   r40_drc_draws_base.rst
   Four further draws of the DRC deck on the trial layout
   ============================================================================

==========================================================================
r40 DRC draws on the trial layout of the next base: 0 judged markers
==========================================================================

1 Run
=====

The sign-off command runs the kit's DRC deck on a sample of 57 of the die's
285 windows in each draw, and its default draw ran in runs r36 and r39. Four
further draws ran on the trial layout in the working tree at commit 5876192,
whose GDS (SHA-256 68b1c2dba451c61c...) is that of run r36::

   signoff run signoff/echo_slice.toml --only drc --seed N -j 8 --out build/drc_trial/seedN

for N from 1 to 4, one after the other, with no other sign-off beside them.

2 Result
========

The table below gives each draw, with the same seeds on the 2.1 layout (run
r31) for comparison.

==== ====== ============== =========================== =================== ======
Seed Result Markers judged Stock markers (not judged)  Same seed on 2.1    Time
==== ====== ============== =========================== =================== ======
1    pass   0              131,755 in 15 rules         132,608 in 15 rules 296 s
2    pass   0              130,295 in 15 rules         130,490 in 14 rules 299 s
3    pass   0              131,179 in 15 rules         131,991 in 13 rules 306 s
4    pass   0              130,032 in 13 rules         130,159 in 13 rules 308 s
==== ====== ============== =========================== =================== ======

Each draw also found every wire, via, pin and cell of the database in the
GDS. With the default draw of run r36 (130,678 stock markers), five draws on
the trial found no marker that sign-off judges. The reports name no window,
so how much of the die the five draws covered together is unknown.
