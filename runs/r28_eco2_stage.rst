..
   ============================================================================
   r28_eco2_stage.rst
   The ECO stage of release 2.1 in the working build, and first checks
   ============================================================================

==========================================================================
r28 ECO 2 on the 2.0 layout: stage, trial sign-off and two corrections
==========================================================================

1 Run
=====

The ECO stage (``flow/13_eco2.tcl``) was run by hand in the working build on
the final 2.0 database of run r26's tree, first with the fixes of H1 to H3 as
three groups of gates, then, after the change below, through make (``make
eco eco-gds eco-views eco-picture``) at commit 54505d2's flow. A trial
sign-off of the logic checks ran on the final layout of the working build,
with the synthesis of the final RTL patch::

   signoff run signoff/echo_slice_eco2.toml --only equiv,rtl,structure,frozen,goals,crossings

2 Record taken at the reset's first edge
========================================

Reading the RTL for the documents showed that ``scat_ready``, a register, is
still 1 in the first cycle of a core reset, so a record is taken at the edge
where the reset begins, and 2.0 and the first patch cleared it. If it was the
first record of a table, the rest again became a table (H1 in a window of one
cycle); if it was the last, the next whole table was discarded.

Masking the port with ``~core_rst`` took a NOR2 spare into the path of
``scat_ready``. The stage routed it clean, but its setup report showed the
output port missing its budget at 800 ps by 122.6 ps at SS, since the reset
synchronizer's QN, now loaded by the spares' long wires, took 185.5 ps and
the NOR2 another 106.5 ps. The figures were read from that report, which a
later run of the stage in the same folder replaced, so no copy is kept. That
fix was dropped. In its place ``in_valid`` and ``in_last`` lost their
reset, so that they hold the record for one cycle and the reset's decision
counts it. In the layout the ``~core_rst`` input of each register's D gate
moves to a tie-high net, and no gate is added to any path. The slack of the
two registers' paths stays within 0.3 ps of 2.0's.

3 Result
========

The final stage in the working build:

::

   [eco] changed end points: u_csr_port.csr_rdata[13], u_csr_port.ctrl_head,
         u_scatter_ingest.draining, u_scatter_ingest.in_last, u_scatter_ingest.in_valid
   [eco] H1: u_scatter_ingest.draining, group r4_c5, 6.3 um from the joined cells
   [eco] H2: u_csr_port.ctrl_head, group r3_c2, 10.8 um from the joined cells
   [eco] H3: u_csr_port.csr_rdata[13], group r4_c6, 21.8 um from the joined cells
   [eco] cells: none added, removed, resized or moved
   [stage] design rule check: 0 markers
   [stage] antenna check: 0 violations

13 spares were used, 19 nets were rerouted and 13 added, and 424.3 um of wire
was added, on M2 to M7. The stage took about 15 seconds. Its GDS (SHA-256
5e348cff5248033a...) is the one that the DRC draws of run r31 read.

The trial sign-off passed equiv (the layout equal to the synthesis of the
patched RTL), rtl, structure and crossings. frozen failed on
one item: ``frozen.except names that match no change: spare*``. base_layers
compares masters and places, which the spares keep, so an except entry for
them matches nothing, and the sign-off command fails such an entry. The
configuration no longer lists it. goals ended in an error on four figures
that only a whole run measures (the bench's latencies and sort time and the
die area).

The four-state reset simulation of the ECO layout, with the new check that
``ctrl_head`` and ``draining`` read 0 after the power-up, passed. Its bad
netlist, with the configuration state cut from the NAND gates of H1 and H2,
failed on both registers (``FAIL zero u_csr_port.ctrl_head reads x``), as it
must.

The first spare check of the ECO layout failed on every used spare, because
the table of used spares also reached the check of the placed 2.0 layout,
where they are unused. It now reaches only the checks of the final layout,
which then passed with the 13 spares named and the other 477 unchanged.
