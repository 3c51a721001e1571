..
   ============================================================================
   design_review.rst
   Review findings on the echo_slice plan
   ============================================================================

==========================
echo_slice design review
==========================

1 Scope
=======

The plan was reviewed against the requirements before design work, by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Only faults that could be shown with a failing case are
listed. A second reading of the plan later added D1 to D4. The table in
section 2 gives each finding, its severity, the fix now in the specification,
and the test or run that covers it. Bench runs are named as in the testbench's
run table.

2 Findings
==========

The table below lists every finding.

==== ======== ======================================================== ================================================ =============================
Id   Severity Failing case                                             Fix                                              Covered by
==== ======== ======================================================== ================================================ =============================
R1   high     Every slice registers sample n in the same cycle. The    The cascade path takes exactly four cycles and   chain bench (two slices,
              head's sum leaves at cycle 24 and slice 1 adds it at     the chip delivers each slice's samples four      four-cycle offset);
              26, but its own sum was ready at 23: I of one sample     cycles after its upstream neighbour's.           fault cascade_three_cycles
              meets Q of the next.
R2   high     The counts memory powers up at all ones, so a three-     After each core reset, zero every word of the    run reset_mid_sort;
              record table gives start pointers 249 to 252 and garbage counts memory and both replicas (256 cycles,     gatesim from all ones and
              taps; a tap at delay 1,023 plays power-up contents.      stream not ready); clear all counts in every     random starts;
                                                                       select pass.                                     fault counts_kept_after_reset
R3   high     A complex sample needs six products every two cycles;    Two 16 x 12 rotation multipliers and one         run taps (full scale, every
              two multipliers give four.                               amplitude multiplier per lane.                   quadrant, every lane)
R4   medium   With lanes in slot 1 taking the next word while sample   Each lane captures its slot's word in a holding  run taps (delays 0 to 7 and
              3 is picked, delay 4 picks input 4k+3 instead of 4k-1.   register; all windows load at one boundary.      1,023 on every slot)
R5   high     A counter read while the core is held in reset never     The configuration side answers core registers    runs core_reset, cfg_reset;
              gets an acknowledge; a configuration reset creates a     while the core is in reset; each domain's reset  fault reset_access_unanswered
              handshake edge that runs a command nobody sent.          state is seen by the other (see D3).
R6   high     Tap registers behind a gate that opens only at a switch  Every clock-gate wrapper ORs the synchronized    run core_reset; fault
              keep power-up values through reset and are rendered at   reset into its enable.                           gate_shut_in_reset (the
              the first strobe.                                                                                         four-state reset simulation
                                                                                                                        passed with it)
R7   medium   300 records with scat_last on the last become a second   A table ends only at scat_last, holds 256;       run tables
              44-record scene, or a 256-record table without           records 257 on are discarded and counted; a
              scat_last swallows the next chirp's table.               strobe discards an open table; empty by command.
R8   medium   One 16 x 12 product is about 900 ps of LVT logic at SS   Every product takes two stages; latency          runs r02 (placed, +11 ps),
              against about 780 ps usable.                             recounted at 26 of 32 cycles.                    r04 (sign-off slack)
R9   medium   A block that uses the whole 2% IR budget leaves nothing  Grid designed for 1% at the block, fed at the    runs r06 and r09, drop at
              for the chip's own drop from bumps to M9.                chip grid's pitch on M9.                         50 um feed points (r04
                                                                                                                        missed the aim at 1.87%)
D1   high     I = Q = 30,000 at 45 degrees: each rotation product is   I' and Q' are carried at 17 bits into a 17 x 6   run taps (45-degree full
              21,213 but their sum, 42,426, wraps to -23,110 in 16     amplitude multiplier; the rounded product is     scale) and the model's own
              bits, so a gain of one half gives -11,555, not 21,213.   limited to 16 bits.                              test;
                                                                                                                        fault rotation_in_16_bits
D2   medium   A strobe closes a 200-record table after record 100;     After a strobe closes an open table, records     run tables
              records 101 to 200 arrive with scat_last on the last     are discarded up to and including the next
              and are taken as a complete new table.                   scat_last.
D3   high     With both toggles at 1 after a command, a configuration  On a reset of either domain both ends close,     run cfg_reset;
              reset loads its request toggle from the far side's       clear toggles and last-seen values to 0, and     fault core_open_in_cfg_reset
              stale 0; the core sees an edge and runs a command        reopen only after seeing the far side out of
              nobody sent.                                             reset.
D4   medium   Set A finishes after strobe k; set B finishes before     A newer finished set replaces the waiting one    run tables (two sets before
              strobe k+1. Whether B overwrites A silently or waits     and is counted; the scene processor sends a      one strobe)
              behind it is undefined; waiting makes every later scene  chirp's table only after the preceding strobe.
              a chirp late.
==== ======== ======================================================== ================================================ =============================

Each high-severity finding has a fault: a patch under ``tests/faults`` that
undoes its fix, which the sign-off command plants in a copy of the project
and which the named run must catch. The fault of D3 was first missed, since
every configuration reset of the cfg_reset run found the request toggle at 0;
that run now also resets after an odd number of commands. The four-state
reset simulation of the synthesized netlist passes with the fault of R6, so
that finding rests on the core_reset run alone.
