..
   ============================================================================
   r26_signoff_2_0.rst
   make signoff-2.0 of release 2.0 from the tree of release 2.1
   ============================================================================

==========================================================================
r26 Release 2.0 signed off from the 2.1 tree: SIGNOFF PASS at both periods
==========================================================================

1 Run
=====

Commit 65fe415, which adds ECO 2 beside the 2.0 flow and moves the 2.0
layout files of the sign-off configuration into an include of their own
(``signoff/echo_slice.files.toml``), was cloned into ``/work/r26/src`` and
``make signoff-2.0 SIGNOFF_JOBS=6`` ran there with ``--record``. The clone's
``build/`` was a copy of the working build, whose stages make found up to
date by their content hashes, so the run wrote the GDS, the views and the
picture again and then signed off. The main configuration took about 28
minutes and the second about 24.

The clone stood one folder too deep to lie beside the locked files, so the
lock check of this run had nothing to compare and was not applicable. The
lock was checked on its own from the working tree at the same commit
(``signoff run signoff/echo_slice.toml --only lock --out
build/signoff/lock20``): 3 of 3 items passed.

2 Result
========

::

   SIGNOFF PASS echo_slice: 30 passed; not applicable: lock, antenna, levels, record
   SIGNOFF PASS echo_slice-1250: 27 passed; not applicable: lock, frozen, antenna,
                rebuilt, levels, faults, record
   SCAN SHIFT PASS: 16 chains, 10039 flops
   RESET SIM PASS: every control output is known once the resets have acted
   TARGETS PASS (941 ps and 800 ps)
   SPARES CHECK PASSED: 490 cells in 35 groups, reach 26.9 um

The GDS has SHA-256 a56d38b5b97ce82e..., and the final DEF 2308d6b4c4854b08...,
both those of run r22. The figures that the run recorded left
``runs/signoff.csv`` unchanged. The include of the layout files therefore
changed nothing that sign-off reads, and the 2.0 database is rebuilt as it
was from the tree that carries ECO 2.
