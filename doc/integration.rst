..
   ============================================================================
   integration.rst
   Notes for placing echo_slice in the chip
   ============================================================================

================================
echo_slice integration notes
================================

1 Block
=======

``echo_slice`` is one flat hardened block with six SRAM macros inside. The chip
chains eight copies. Each copy renders one object onto the eight channel sums
that pass through the chain from west to east. The ports and registers are
specified in the document "echo_slice interface", and the plan in
"echo_slice specification".

2 Views
=======

``make views`` writes the hand-off views from the routed block into
``build/views``. The table below lists them.

==================== ==============================================================
View                 Content
==================== ==============================================================
GDS                  the block with its cells and macros, pins on their metal
LEF                  abstract with pins, obstructions and the M9 supply straps
Liberty              timing views at SS, TT and FF, each written in a session of
                     its own from constraints without the port driving cell
netlist              the final Verilog netlist with scan
SPEF                 parasitics of the final layout at each corner
SDC                  the constraints of the modes ``func`` and ``shift``
==================== ==============================================================

3 Outline and pins
==================

The outline is a rectangle about 1.3 wide for 1 high, fixed at RTL freeze and
recorded in ``signoff/outline.txt``. The pins lie by interface on the edges in
the table below. West and east pins are on M4 and M6, north and south pins on
M5 and M7. The supply pins are the block's M9 straps, and signals use M2 to M7,
so the chip may route over the block on M8 and M9 only.

====== ==============================================================================
Edge   Pins
====== ==============================================================================
west   sample input (``rx_*``) and cascade input (``casc_in_*``), above replica 0
east   cascade output (``casc_out_*``), above replica 1
north  scatterer stream (``scat_*``), chirp strobe at the centre, register port and
       ``cfg_clk``, ``cfg_rst_n`` at the north-east corner
south  ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
====== ==============================================================================

4 Clocks and resets
===================

``clk`` runs at 941 ps and ``cfg_clk`` at 10 ns. The two are asynchronous, and
the block synchronizes every value that crosses between them. Both resets are
active low and asynchronous at the pin, and each is synchronized inside the
block in its own domain. ``cfg_rst_n`` must stay low for at least three
``cfg_clk`` cycles. Port budgets count from the mean clock arrival at the
block's registers, so the chip's clock tree should deliver ``clk`` to each
slice with the latency that its neighbours' port timing assumes.

5 Chaining
==========

The cascade path of a slice takes exactly four cycles from ``casc_in_data`` to
``casc_out_data``. The chip must therefore deliver the sample input of each
slice exactly four cycles after that of its upstream neighbour, so that a
cascade beat meets the local sum of the same input sample. The chirp strobe
should follow the same four-cycle offset, so that every slice switches its
scene at the same output sample. The first slice of the chain has CTRL.HEAD set
before its samples start, and its ``casc_in_*`` may be tied low. Every slice
passes the cascade through while disabled.

The scene processor should send a chirp's table only after the preceding
chirp strobe. A table that finishes sorting while an older finished set still
waits replaces it, and REPLACED_COUNT counts the event.

6 Power
=======

The grid is designed for at most 1% static drop at the block, half of the
specification's 2% limit per rail, because the chip's own drop from the bumps
to M9 adds to the block's. The drop is measured with feed points on the
block's M9 straps at the chip grid's pitch of 50 um. Each delay-line replica is
counted at 4 mW and each other macro at 2 mW.

7 Test
======

All flip-flops are scan flip-flops in 16 chains: 15 in the ``clk`` domain and
one in the ``cfg_clk`` domain. In shift mode ``scan_en`` is 1 and both clocks
run at 100 MHz. The ASAP7 scan flip-flop has only an inverted output, so a
chain inverts the pattern once for each flip-flop; the test program must
allow for each chain's parity.
