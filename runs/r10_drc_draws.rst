..
   ============================================================================
   r10_drc_draws.rst
   Further draws of the DRC deck on the released layout
   ============================================================================

==================================================
r10 Further draws of the DRC deck, released layout
==================================================

1 Run
=====

The kit's DRC deck runs in sign-off on 57 of the die's 285 windows of 10 um,
drawn anew for each seed. The whole runs r09 and r11 used the default draw.
Seven further draws ran on the released layout, each on its own output folder,
two at a time with three cores each (seed 7 alone)::

   signoff run signoff/echo_slice.toml --only drc --seed N -j 3 --out build/drc/seedN

They read the DEF and GDS of the working build at commit 81b85be, which are
byte for byte those that the clean checkouts of r09 and r11 built (SHA-256 of
the GDS fb5e6470...). Each draw took 26 to 30 minutes.

2 Result
========

The table below gives every draw on the released layout. A marker counts
when it lies in a rule that stock blocks do not break; markers in the rules
that stock blocks break too are not judged by sign-off and are given for
reference.

======== ======= ========= ===================================
Draw     Verdict Markers   Markers in rules stock blocks break
======== ======= ========= ===================================
default  PASS    0         45,018 in 13 rules (run r09)
seed 1   PASS    0         45,473 in 11 rules
seed 2   PASS    0         44,556 in 12 rules
seed 3   PASS    0         44,498 in 11 rules
seed 4   PASS    0         44,539 in 11 rules
seed 5   PASS    0         44,468 in 12 rules
seed 6   PASS    0         45,339 in 13 rules
seed 7   PASS    0         46,138 in 13 rules
======== ======= ========= ===================================

No draw found a marker, so nothing needed a fix. On the earlier layout of r05,
the default draw and seeds 2 and 3 passed as well.

3 Not checked
=============

Each draw checks a fifth of the windows, and the draws are independent, so
some windows may have been drawn several times and others never. The union of
the windows was not computed, and the deck was not run on the whole die.
