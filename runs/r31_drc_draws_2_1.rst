..
   ============================================================================
   r31_drc_draws_2_1.rst
   Four further draws of the DRC deck on the layout of release 2.1
   ============================================================================

==========================================================
r31 DRC draws on the layout of release 2.1
==========================================================

1 Run
=====

The sign-off command runs the kit's DRC deck on a sample of 57 of the die's
285 windows in each draw, and its default draw runs in every whole sign-off.
Four further draws ran on the ECO layout of the working build (run r28),
whose GDS (SHA-256 5e348cff5248033a...) the clean runs r29 and r30 rebuilt
byte for byte::

   signoff run signoff/echo_slice_eco2.toml --only drc --seed N -j 3 --out build/drc21/seedN

for N from 1 to 4, two at a time, the first pair before run r29 and the
second beside it.

2 Result
========

==== ====== ================= ============================ ========
Seed Result Markers judged    Stock markers (not judged)   Time
==== ====== ================= ============================ ========
1    pass   0                 132,608 in 15 rules          1,008 s
2    pass   0                 130,490 in 14 rules          1,036 s
3    pass   0                 131,991 in 13 rules          1,071 s
4    pass   0                 130,159 in 13 rules          995 s
==== ====== ================= ============================ ========

Each draw also found every wire, via, pin and cell of the database in the
GDS. The same seeds on the 2.0 layout (run r24) found 132,596, 130,484,
131,985 and 130,154 stock markers, 5 to 12 fewer, in the same rules. The
reports name no window, so how much of the die the five draws on 2.1 (the
default draw and seeds 1 to 4) covered together is unknown.
