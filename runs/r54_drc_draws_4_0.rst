   ============================================================================
   r54_drc_draws_4_0.rst
   Five draws of the DRC deck on release 4.0
   ============================================================================

==========================================================================
r54 DRC draws on release 4.0: no judged marker in five draws
==========================================================================

1 Run
=====

The deck of the sign-off command draws 48 of the compact die's 238 windows.
Its default draw ran in the clean run r52. Four more draws ran in the working
tree on the same GDS (47415702ab240dce...), one after the other beside runs
r52 and r53, each with three jobs and a folder of its own::

   signoff run signoff/echo_slice_compact.toml --only drc --seed N -j 3 --out build/signoff/drc40_seedN

2 Result
========

Every draw passed with no judged marker. The table below gives the stock
markers, which sign-off lists but does not judge, by rule, with 3.0's default
draw of run r44 beside them. The windows of the two layouts' draws differ.

============= ======= ======= ======= ======= ======= ========
Rule          Default Seed 1  Seed 2  Seed 3  Seed 4  3.0 (r44)
============= ======= ======= ======= ======= ======= ========
V4.M5.AUX.2   14,903  14,996  15,696  15,035  14,956  18,102
V5.M6.AUX.2   12,861  13,364  13,644  13,662  13,628  9,625
V6.M7.AUX.2   5,031   5,212   5,196   5,106   5,241   5,062
V7.M8.AUX.2   18,972  19,975  19,652  19,380  19,720  11,899
AUX.2 in all  51,767  53,547  54,188  53,183  53,545  44,688
Other rules   6,875   7,394   6,867   7,687   7,162   8,561
Sum           58,642  60,941  61,055  60,870  60,707  53,249
============= ======= ======= ======= ======= ======= ========

The M8 pairs at half the pitch nearly doubled the V7 cuts under M8, and the
2 x 4 arrays at the M5 to M6 crossings added a third to V5; the stock AUX.2
markers stay under 60,000 in every draw. The union of the five draws' windows
is not known, so some windows of the die may not have been drawn in any of
them.
