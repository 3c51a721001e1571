..
   ============================================================================
   r15_eco1_drc_draws.rst
   Draws of the DRC deck on the ECO 1 layout
   ============================================================================

================================================
r15 Draws of the DRC deck on the ECO 1 layout
================================================

1 Run
=====

The kit's DRC deck runs in sign-off on 57 of the die's 285 windows of 10 um,
drawn anew for each seed. The whole runs r14 and r16 used the default draw.
Seven further draws ran on the ECO layout of the working build, each in its
own output folder, two or three at a time with three cores each::

   signoff run signoff/echo_slice_eco1.toml --only drc --seed N -j 3 --out build/eco1/drc/seedN

The GDS and DEF they read are byte for byte those that the clean checkout of
r14 built (SHA-256 of the GDS 0008010d1621fca6...). Each draw took 28 to 35
minutes beside the other runs.

2 Result
========

The table below gives every draw on the ECO layout. A marker counts when it
lies in a rule that stock blocks do not break; markers in the rules that stock
blocks break too are not judged by sign-off and are given for reference.

======== ======= ========= ===================================
Draw     Verdict Markers   Markers in rules stock blocks break
======== ======= ========= ===================================
default  PASS    0         46,725 in 13 rules (run r14)
seed 1   PASS    0         47,839 in 12 rules
seed 2   PASS    0         45,113 in 13 rules
seed 3   PASS    0         46,347 in 12 rules
seed 4   PASS    0         44,667 in 11 rules
seed 5   PASS    0         46,893 in 12 rules
seed 6   PASS    0         46,036 in 13 rules
seed 7   PASS    0         48,166 in 13 rules
======== ======= ========= ===================================

No draw found a marker, so nothing needed a fix.

3 Not checked
=============

The reports of the draws name no window, only a number within the draw, so
the union of the windows that the eight draws covered is unknown. The deck was
not run on the whole die. If the draws are independent and uniform, about 48
of the 285 windows (285 x 0.8^8) are expected never to have been drawn, and
about 28 draws would be needed before fewer than one is left out; that many
did not fit the time.
