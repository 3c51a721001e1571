..
   ============================================================================
   r01_first_synthesis.rst
   First synthesis and the choice of LANES
   ============================================================================

=====================================
r01 First synthesis, choice of LANES
=====================================

The complete RTL (commit 32dd9da) was synthesized at the slow corner with the
project's synthesis script, once for each LANES value from 4 to 8, by changing
only the value in the package. Every register is kept, so that the scan swap,
equivalence and the register check see the RTL's registers. Scan flip-flops
are not yet in; they are swapped in after the floorplan.

The specification sets LANES to the value whose cell count is nearest 50,000.
The table below gives the counts. The slack is the synthesis estimate with
ideal clocks and wires by fan-out, before any repair.

===== ====== ========= ========== ===========
LANES Cells  Registers Area (um2) Slack (ps)
===== ====== ========= ========== ===========
4     23,895 6,318     8,730      -69.7
5     28,531 7,271     9,385      -62.0
6     32,401 8,192     9,952      -58.3
7     36,451 9,113     10,561     -62.7
8     40,266 10,034    11,128     -70.6
===== ====== ========= ========== ===========

Each lane adds about 4,000 cells, against the plan's 5,000, and the channel
network is about 6,400 against 8,000. No value comes near 50,000. LANES = 8
gives the nearest count, 40,266, and is set in the package. No unit was padded
or cut to move the count. The area includes the 5,267 um2 of the six macros.

The worst estimated paths run from the word-cycle register of the sample input
to the lanes' coefficient registers and the delay-line macro address, and from
a lane's channel register into the channel network's adder trees. They are
judged at placement (r02).
