..
   ============================================================================
   r13_eco1_flow.rst
   ECO 1 on the released layout, first runs
   ============================================================================

========================================
r13 ECO 1 on the released layout
========================================

1 Runs
======

The fixed RTL was synthesized as the base flow does, and the ECO stage was
run on the released database (``build/flow/12_finish.odb``) in the working
build, at eight threads. Three things decided the flow.

2 Changed end points
====================

A first comparison of the two synthesized netlists, cone by cone, found 3,804
of 11,118 end points structurally different, although the RTL changes only
four units: flat synthesis shapes shared logic differently from one run to
the next, and a proof of each end point was too slow. The end points are
therefore taken from the RTL. Both versions are elaborated to single-bit
generic gates with one front end, every register kept, and the cones are
compared there (``scripts/eco_changes.py``)::

   eco_changes.py: 11064 end points, 623 changed, 4 added, 1 removed

Of the 623, 504 are the waiting set's record bits, whose select now follows
the queue alone (F4). The cones of the synthesized netlist for these end
points are 1,233 cells.

3 Clock-gate enables
====================

The first complete ECO layout failed sign-off's equivalence check on 21
registers::

   fail registers: 21 of 10039 registers' next states differ from the
   synthesised netlist: u_csr_port.held_address[0], ... and 16 more

Their data cones were copied correctly, but synthesis had turned their
enables into clock gates (``clockgate$_2``, ``_3``, ``_23`` and others), whose
enables hold the changed part of the logic. ``scripts/eco_cones.py`` now adds
the enable of the gate of every changed register as an end point, after
checking that the gate has the same name and registers in the 1.0 netlist.
Eight enables were added, and equivalence then passed (6 of 6 items), as did
frozen, structure and crossings.

4 Setup after the copy
======================

The cones are copied at the sizes that synthesis chose, without the buffers
that repair had given the old ones. On extracted wires the first ECO layout
met setup by 3.0 ps at SS, through an inverter driving 56 record gates with a
slew of 272 ps. The released layout kept at least 41 ps on the same wires, so
the stage now repairs below a setup margin of 30 ps, which only paths made
worse by the change can fall under, with the released cells held at their
sizes during that repair.

====================== ===================== =====================
Figure                 first ECO layout      with enables, margin
====================== ===================== =====================
end points re-coned    603                   611
setup WNS SS, FF (ps)  +3.0, +219.4          +35.5, +219.0
hold WNS SS, FF (ps)   +28.3, +7.9           +26.7, +9.0
cells added, removed   1,378, 846            1,369, 894
cells resized, moved   55, 0                 64, 0
nets rerouted          2,741                 2,709
router violations      0                     0
====================== ===================== =====================

Figures are those that the stage prints, on its own extraction. The hold
figures of the last column are from the finish stage.

5 Bad input
===========

``make eco-check-bad`` runs the stage with an extra edit that moves one
released register by a site after legalization. The stage stopped, as it
must::

   [ERROR FLW-0131] ECO moved 1 cells of the released layout: {u_range_sort.read_valid$_SDFF_PP0_}
   moved start cell caught (exit 1)
