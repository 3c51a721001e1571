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

3 Findings against release 1.0
==============================

A reading of the released RTL against the requirements and the document
"echo_slice interface" found the cases below, which no run of the 1.0
testbench met. Each was first written as a testbench case and seen to fail on
the 1.0 RTL (run r12). The fixes went in as ECO 1 on the released layout
(specification, section 12). F1 and F2 have a fault under ``eco/faults`` that
undoes the fix, which the sign-off configuration of ECO 1 plants and the named
run must catch.

==== =========== ====================================================== ================================================ =============================
Id   Severity    Failing case                                           Fix                                              Covered by
==== =========== ====================================================== ================================================ =============================
F1   high        Table A of 1 record, then a full table B whose last    The select pass ends at the last record. Each    run workload (every table
                 record is accepted 2 cycles after A's set waits. The   counts word carries the epoch bit of the table   timed at the ports, worst
                 select pass still clears counts for 250 cycles, so B   that wrote it, and older words read as zero, so  T_sort at most 2,048); fault
                 is sorted late and first found 2,052 cycles after its  no pass clears the memory. The interface now     sort_clears_counts
                 last record, against the throughput target of 2,048.   defines the sorter as idle once the previous set
                 SORT_CYCLES keeps A's figure. With A at 100 records B  waits, and such a table is timed.
                 is 150 cycles late.
F2   medium-high A TABLE_CMD.EMPTY write is executed, then cfg_rst_n    The port takes a request only after it has seen  run cfg_reset (requests held
                 falls while the master holds csr_req without an        csr_req low since it last left idle, in reset or through a configuration
                 acknowledge. The port starts the same access after the not (interface, section 7.2).                    reset); fault
                 reset, so EMPTY runs twice, a sorted set that arrived                                                   held_request_repeated
                 between is replaced and REPLACED_COUNT counts once too
                 often.
F3   medium      Slice 1 of a running chain is reset alone, with        A slice with CTRL.HEAD = 0 starts its cadence    chain bench (slice 1 reset
                 rx_valid high between sample cycles. Its cadence can   only in a cycle after one without an upstream    alone, both release parities)
                 start on the odd cycle, every upstream beat then       beat, one flip-flop (interface, section 3.1).
                 passes as upstream alone and the slice's taps vanish
                 from the output with no flag or count.
F4   medium      TABLE_CMD.EMPTY reaches the core in the cycle in which The empty set is taken first and at once         run tables (EMPTY moved
                 the queue finishes. The empty set is loaded first and  replaced, so the sorted set waits from its usual across the sort's last cycle,
                 the sorted set a cycle later, so a strobe at T_sort    cycle. A replacement of a set that was already   strobe at T_sort)
                 commits the empty set and SORT_CYCLES reads T_sort +   waiting is counted a cycle later (interface,
                 1.                                                     sections 4.4 and 9).
F5   low         A CTRL.ENABLE write timed from scat_ready after a core No change of the design. The interface defines   run core_reset (a core access
                 reset can be refused, since the configuration side     the window by STATUS.CORE_IN_RESET (section      once CORE_IN_RESET reads 0)
                 answers core registers until its synchronized reset    8.1).
                 state falls, 1 clk and 2 to 3 cfg_clk cycles after the
                 initialization.
==== =========== ====================================================== ================================================ =============================

The interface of release 1.0 counted the sorter busy until a strobe found the
previous set, so it excused the case of F1. The throughput target of the
requirements did not, and the interface now counts the sorter idle from the
first cycle in which the previous set waits. The fix of F1 also replaces the
clearing of the counts in every select pass, which was the second half of the
fix of R2; the initialization after a core reset, the first half, stays. F5
asked for a decision between the design and the document. The window was
defined in the document, because STATUS.CORE_IN_RESET already shows it to the
master and the design answers exactly while it reads 1.

4 Release 2.0
=============

The plan of release 2.0 (specification, section 13) was reviewed in the same
way before its layout changes, from the requirements and the plan alone. The
table below gives the findings G1 to G9 of that review, G10, which a build of
the spare cells showed, and G11, which the first clean run showed. Runs are those of ``runs/``.

==== ======== ======================================================== ================================================ =============================
Id   Severity Failing case                                             Fix                                              Covered by
==== ======== ======================================================== ================================================ =============================
G1   high     Useful skew cannot close the core classes. They end      The plan's skew figures are given net of the     run r18 (800 ps reached at
              within 5 ps of each other at -98 to -103 ps, so a        derates. Useful skew and register moves were     global route with no useful
              delayed clock gains on one stage what it loses on the    held back until steps 1 to 3 were judged, and    skew or register move); run
              next. The plan's 33 to 53 ps of launch-after-capture     these met 800 ps with 35 ps to spare at global   r22 (slack at 800 ps)
              holds about 21 ps of derate; the nominal skew is 11 to   route: the repair had stopped early at 800 ps
              17 ps. The remaining 13% must come from full-adder       on the scan enable paths, and once they were
              chains whose cell has one size.                          gone it rebuilt and sized the adder chains.
G2   high     The word counter starts three failing classes: the       No change of the RTL. With steps 1 to 3 the      runs r18 and r22
              rx_valid port path (-13 ps), the coefficient select      three classes met at 800 ps (section 13.2).
              (-103 ps) and the address of replica 1, 150 um away
              (-78 ps). A register at the pin would need hold delay,
              and a leaf buffer cannot reach an SRAM clock pin.
G3   medium   scat_ready takes 279 ps from the mean clock to its pin   The inside times of section 13.1 are stated as   runs r18 and r22
              in 1.1, where a register at the pin needs about 110 ps;  what is left before clock-to-output, setup and
              the excess is the load of the port register's enables.   derates. With steps 1 to 3 the path met at
              The inside times also leave out derates, setup and       800 ps, so no copy of the register was added.
              clock-to-output.
G4   medium   The routed block keeps 5 ps of hold slack against the    The routed block keeps 6 ps, as section 9 has.   runs r18 and r22 (hold
              6 ps of section 9. An 11 ps margin before routing pads   The 12 ps before routing is the 6 ps plus the    buffers by class and stage:
              every end between 6 and 11 ps; its cost is not given,    6 ps by which extraction was seen to read hold   251 of 4,319 after routing)
              and a later threshold swap on a short path can break     worse than the estimates; its cost is counted
              hold at FF.                                              against 1.1. Every stage repairs hold after its
                                                                       setup repair, and the stage on extracted wires
                                                                       repairs both at both corners.
G5   high     At 800 ps the plan's own figures give 1.0 to 1.2% of     See the text below the table.                    runs r18 and r22 (drop at the
              drop, over the block's 1% share; judged only on the                                                       800 ps workload)
              routed 2.0 layout, a grid change costs a new layout.
G6   medium   The locked limits give clk 0.941 ns, so "the same        (a) No change: the limit is the longest period   run r22 (both sign-offs pass
              locked limits" cannot time 800 ps. A grid change on M9   allowed, and the 800 ps sign-off passes under    under the locked limits);
              would change the abstract's supply pins. The plan does   it. (b) A grid change stays on M8 and below.     SDC views of make views
              not say at which period the hand-off constraints are     (c) The views carry the functional constraints
              written.                                                 at 800 ps and at 941 ps.
G7   medium   The testbench model's 48-cycle window covers a cfg_clk   In release 2.0 the window was part of the locked make bench-1250 (cfg_clk at
              period of at most 11.5 clk periods, so at 800 ps the     model, and the main testbench ran at 8.5 ns.     10 ns); make
              main testbench cannot run cfg_clk at 10 ns, and the      From release 2.1 the model's window follows the  bench-1250-cfg-9.2; make
              reset cases never run at the shipped ratio of 12.5.      cfg_clk period, and the testbench, the power     survivors-formal
                                                                       workload and the 800 ps sign-off run cfg_clk at
                                                                       10 ns. Closed.
G8   medium   The spare flip-flops (DFFHQNx1) are not scan cells, so   The spare flip-flops are SDFHx1 with D, SI and   make spares-check, scan-shift;
              a fix that takes one leaves a register outside the       SE held low; they stay off the chains until a    run r22
              chains. They are unprotected until the tree stands.      fix takes one. They are made and checked in the
                                                                       placement stage, which CI runs; the check on
                                                                       the final layout finds every one unchanged.
G9   low      Reach is measured in a straight line; along the wires    The reach is measured along x and y, and the     make spares-check, run r22
              a tile corner lies 32.2 um from its group. The pitch is  grid is 7 x 5 groups of 14 cells in clusters of
              36.24 um, not 36.40. A four-row cluster fills 96% of its five rows.
              sites.
G10  medium   The floorplan derived the core from the netlist's area,  The floorplan takes the die from the frozen      make targets (outline);
              so the netlist of 2.0 grew the die to 185.760 or         outline and reports the utilization that the     frozen outline, runs r21, r22
              186.300 um wide against the frozen 185.544 um.           netlist gives in it.
G11  high     The floorplan placed the pins anew in their regions, and The signal pins are placed from a table of the   frozen pins and pin order in
              with the new netlist 643 of the 729 signal pins moved    1.1 layout (make pins-freeze), shape and layer   runs r21, r22; r20 failed
              and 626 changed their order, against the 1.1 layout.     as they were.
==== ======== ======================================================== ================================================ =============================

Finding G5 asked for the drop to be judged before the layout was final. The
first routed layout of 2.0 at 800 ps (run r18) drew 59.4 mW on the 800 ps
workload, 22.4 mW in the logic and 37.0 mW in the macros (their Liberty power
and the stated per-macro figures), and its drop was 1.07% on VDD and 1.02% on
VSS, over the block's 1% share as predicted. The worst VDD point lies on the
west core edge above replica 0 (x = 2.2 um, y = 88.3 um), where the sample and
cascade input registers sit, and the mean drop over the block is half the
worst (3.7 mV), so most of it is common to the block and lies on the upper
layers as in run r06. M9 carries the supply pins and stays as it is (finding
G6); the grid below it is changed in the power grid stage (specification,
section 13.5), and the change is judged by sign-off's own drop check on the
rebuilt layout.

5 Findings against release 2.0
==============================

The RTL, model and testbench of release 2.0 were read against the requirements,
the specification and the document "echo_slice interface" by one reviewer who
had no part in them, looking for wrong outputs, counters or register values,
hangs and lost records in cases that a user can reach. The datapath, sorter,
top-K queue, tap switch, counters, register crossing and record handshake gave
no departure in the cases read. H1 and H2 come from a reset of one clock domain
alone, where the documents left the outcome open and the model did the same,
so the testbench could not see them. The table below gives the findings H1 to
H5. The fixes of H1 to H3 change the RTL and go into release 2.1 as a change of
the 2.0 layout in metal only (specification, section 14). The RTL change and
the testbench cases are patches in ``eco/``, and H1 and H2 each have a fault
under ``eco/faults`` that undoes the fix, which the named run must catch.

==== ======== ======================================================== ================================================ =============================
Id   Severity Failing case                                             Fix                                              Covered by
==== ======== ======================================================== ================================================ =============================
H1   high     A 100-record table streams in, its strongest record is   A core reset that finds a table open, or its     run reset_mid_table; fault
              number 10, and rst_n pulses after record 30. The scene   rest being discarded, leaves the intake          table_rest_after_reset; the
              processor holds record 31 while scat_ready is low and    discarding up to and including the next          four-state reset simulation
              then sends 31 to 100 with scat_last. They are sorted as  scat_last. A core reset that sees the            (power-up)
              a complete table of 70 records, and the next strobe      configuration side in reset too, as at power-up,
              renders it without record 10. The reset cleared          starts it idle (interface, sections 4.3 and
              INCOMPLETE_COUNT, so nothing shows it.                   7.1). A record taken at the reset's first
                                                                       edge, while scat_ready is still 1, counts with
                                                                       its table (specification, section 14.1).
H2   high     Slices 0 (head) and 1 render, the head's rx_valid is     CTRL.HEAD is kept through a core reset unless    chain bench run head_reset
              high in some cycles between sample cycles, and rst_n of  the configuration side is in reset too, so the   (head reset alone in
              slice 0 pulses. CTRL.HEAD returns to 0, so no beat       head's beats resume after its initialization.    mid-traffic); fault
              leaves the head until software writes CTRL again. The    The head's rx_valid is the phase reference of    head_cleared_in_core_reset
              restarted cadence takes the first rx_valid of either     the chain and must be 0 between sample cycles
              parity, and on the wrong one every downstream slice      (interface, sections 3.1 and 7.1).
              passes the upstream value alone and loses its taps.
H3   low      Releases 1.0, 1.1 and 2.0 all read ID 0xEC51_01_08,      The version byte of ID gives the release, the    run registers (ID read); the
              though 1.1 changed the bound on the sort time and the    major number in bits 15:12 and the minor in bits equivalence checks
              reset rules of the register port. Software cannot tell   11:8, and reads 0x21 from release 2.1
              which rules hold.                                        (interface, section 8.2).
H4   low      Three statements of the documents disagree with the RTL. No change of the RTL. The documents follow it    the documents; run
              The interface called SORT_CYCLES the T_sort of the last  (interface, sections 8.2 and 9, specification,   strobe_in_sort
              table sorted, though it keeps that of the last timed     section 5).
              table. The specification had every select pass clear all
              256 counts, which the epoch bit of F1 replaced. The
              interface had a strobe while the sorter runs keep the
              old set and count NOT_READY, though the RTL commits an
              EMPTY or older set that waits, as section 6 of the
              interface requires.
H5   low      While a strobe is held before the cadence starts,        No change of the RTL. The interface gives the    the model's check of
              SCENE_STATUS[11:8] shows the old tap count. The model    value, 0, since a core reset leaves no set       SCENE_STATUS in the runs that
              masked the field then, so the testbench checked nothing  active (interface, section 8.2). The model       hold a strobe before the
              there.                                                   checks it.                                       cadence starts
==== ======== ======================================================== ================================================ =============================

The fixes of H1 and H2 tell a core reset of the slice alone from one at
power-up by the configuration side's reset state, as the core sees it through
its synchronizer. At power-up both resets must therefore be low together long
enough for that state to reach the core while its own reset acts, which is a
new rule for the chip (interface, section 7.4). H2 also makes the head's
``rx_valid`` a phase reference, because a head that restarts alone can only
find the phase of the chain from it. H4 and H5 change no RTL.

6 Findings against release 2.1
==============================

The change of release 2.1 (its RTL patch, its gate form in the ECO stage,
the patched model and testbench and the interface's rules on resets) was read
against the requirements by one reviewer who had no part in it. The gate
forms give the patched RTL's next state, and with a core reset of two cycles
or more the outcome follows the interface. The table below gives the two
faults found, K1 and K2. Both are fixed in the RTL, documents and model of
the next base (specification, section 15). K1 has a fault under
``tests/faults`` that undoes the fix, which the named run must catch, and
each case runs on the RTL of 2.1 in ``make cases-on-2.1``.

==== ======== ======================================================== ================================================ =============================
Id   Severity Failing case                                             Fix                                              Covered by
==== ======== ======================================================== ================================================ =============================
K1   medium   ``scat_ready`` is a register cleared by the core reset,  A third register after the reset synchronizer    bench assertion (probe build)
              so it reads 1 in the reset's first cycle and a record    drives ``core_rst``, and ``scat_ready`` is       that ``scat_ready`` is 0
              offered there is taken while the logic behind the port   cleared from the synchronizer's output, so it is while the core reset is
              is in reset. With ``rst_n`` low across one clock edge    0 in every cycle of a core reset of any length.  active, failing in
              the reset lasts one cycle, the record is written during  ``in_valid`` and ``in_last`` are reset again.    reset_mid_table on 2.1;
              initialization with ``open_count`` 1, and the table is   The reset acts one cycle later than in 2.1       one-edge reset with a record
              sorted where the interface and model discard it.         (interface, sections 4.2, 4.3 and 7.1).          offered (run core_reset, and
                                                                                                                        one_edge_reset alone),
                                                                                                                        failing on 2.1; the model
                                                                                                                        fails any handshake after the
                                                                                                                        reset acts; fault
                                                                                                                        ready_from_core_reset
K2   low      A CTRL write changing HEAD reaches the core shortly      No change of the RTL. The interface says that a  sweep of a CTRL write before
              before a core reset acts. ``ctrl_head`` takes it, the    CTRL write answered with ACCESS_IN_RESET may     a core reset (run registers,
              reset clears the acknowledge, and the configuration side have set CTRL.HEAD, and that the master writes   and head_write alone); under
              answers with ACCESS_IN_RESET, which the interface called CTRL again once CORE_IN_RESET reads 0            the rule of 2.1's documents
              a dropped write. Since 2.1 keeps HEAD through a core     (interface, section 8.1, and the table of        (+dropped_write_rule_2_1) it
              reset, HEAD then holds the value that the master was     requests that meet). The model accepts either    fails on 2.1 and on the base
              told was dropped.                                        value of HEAD after such a write.
==== ======== ======================================================== ================================================ =============================

In the K2 sweep on the base (run r37), writes that reached the core from 1 to 18
cycles before the reset acted were answered in reset and still set HEAD (18
of the 26 writes answered in reset), a wider window than the review's
estimate of about 10 cycles. The K2 case passes on the RTL of 2.1 under the
base's rule, since the fix changes no RTL.

7 Findings against the release 3.0 plan
=======================================

The plan for release 3.0 (specification, section 16, in its first draft) was
read against the requirements, the base's RTL, the locked simulation models,
the kit's SRAM Liberty, the flow's clock-tree and hold settings and the run
records of the base's trial layout and its power analysis, by one reviewer
who had no part in the plan. The table below gives the four faults found. The
plan was changed for each, and each fix has the check or run named in the
last column.

==== ======== ======================================================== ================================================ =============================
Id   Severity Failing case                                             Fix                                              Covered by
==== ======== ======================================================== ================================================ =============================
P1   high     The draft's power targets (42.0 and 47.0 mW) were met by The SRAMs leave the recovery. The targets are on ``logic_power_mw`` goals in
              gating the SRAM clocks alone, and that saving exists     logic power, which is sign-off power less the    both sign-off configurations,
              only in the kit's SRAM Liberty, whose clock energy is a  SRAMs' Liberty and stated parts. SRAM power      and ``make recovery``, which
              placeholder charged on every edge. A compiled SRAM gates stays an estimate in every document.             fails a layout above 17.6 or
              its own clock, and the stated 16 mW does not move.                                                        20.7 mW
P2   high     Gating or balancing the SRAM clocks moves their capture  The SRAM clocks are not gated, and the tree      ``make recovery``, which
              edge later. The SRAMs clock 9 to 26 ps ahead of the mean keeps each SRAM clock ahead of the register mean states each SRAM clock pin's
              register at SS, which covers hold into the macros. When  by at least the base's least lead (18.0 ps at SS arrival against the register
              they once arrived 61 ps late, 339 SRAM inputs missed     and 6.5 ps at FF).                               mean at SS and FF and fails a
              hold by up to 95.5 ps.                                                                                    smaller lead, and hold at FF
                                                                                                                        in sign-off
P3   medium   Halving the hold buffers had no measured basis. The base The routed hold margin stays at 6 ps, and hold   tree-stage trial by class and
              routed to +7.4 ps at FF with a pre-route margin of 12    slack at FF at least +6 ps. A tree-stage trial   stage (run record r41), and
              ps, so only a few ps of margin can go before routed      counted by class comes before the pre-route      ``make recovery``, which
              repair adds buffers again, and 819 of the 3,444 buffers  margin moves, and the target is at most 2,600    fails a layout with more than
              serve ports and SRAM inputs, which skew does not move.   buffers.                                         2,600 hold buffers or under
                                                                                                                        +6 ps
P4   medium   The draft's area target (7,250 um2) lay below the sum of The target is 7,300 um2, and cells on paths with ``cell_area_um2`` goals in
              the plan's own estimates (7,277.9 um2), in which the new slack at 800 ps are taken to smaller sizes and   both sign-off configurations
              enable logic had no part.                                to LVT for the rest.
==== ======== ======================================================== ================================================ =============================

The covers are in place, and in the clean run r44 of release 3.0 each of them
reports its target missed: logic power 18.04 and 21.25 mW (P1), the least
SRAM lead 10.4 ps at SS and 6.2 ps at FF (P2), 3,122 hold buffers (P3) and
7,382.9 um2 of cell area (P4). Routed hold at FF is +10.2 ps. The
specification, section 16.5, says what limits each.

8 Findings against the release 4.0 plan
=======================================

The plan for release 4.0, the compact derivative (specification, section 17,
in its first draft), was read against the requirements, the rest of the plan,
the layout settings, the frozen pins, the sign-off configurations and the run
record of 3.0's clean run, by one reviewer who had no part in the plan. The
table below gives the four faults found. The plan was changed for three, and
in part for the fourth.

==== ======== ======================================================== ================================================ =============================
Id   Severity Failing case                                             Fix                                              Covered by
==== ======== ======================================================== ================================================ =============================
C1   high     The drop was planned at one phase of the chip's bump     The drop is judged at the worst column phase,    ``make drop-phases`` for each
              lattice. The feed points lie on a 50 um lattice, so 3.0's found on the final layout in 5 um steps and     layout (run record r48), the
              185.5 um die has four columns and 12 points a rail at    written into each layout's feed file, which both sign-off drop of all four
              3.0's phase, and the compact's 170.0 um die three columns its configurations include. The bump rows stay   configurations at that phase,
              and 9 points at the worst one, with a strip of up to     on the M8 straps. The compact grid was redesigned and ``make derivative``, which
              50 um fed from one side. Scaling 3.0's M8, V8 and M9     with a drop run on each candidate, and via cuts  fails a drop above 1% at
              share by 12/9 gave 1.06% at 800 ps, over the block's 1%. came back where the marker budget allowed.       800 ps
C2   medium   The derivative starts at about 58% of its core, against  The specification states the departure, for die  ``make compact-floorplan-check``
              the requirements' 48%, and the floorplan check held the  cost, and that the 48% holds for the base and    on the compact floorplan
              flow to 48%.                                             its releases. The compact's own settings give    against its own settings, and
                                                                       58%, and its check reads them.                   ``make compact-floorplan-check-
                                                                                                                        cross``, which must fail it
                                                                                                                        against the base's
C3   medium   The draft's power bound (52.7 / 59.3 mW, 2.1's figures)  The bound is 3.0's measured power, 52.1 and      ``power_mw`` goals in both
              was looser than 3.0's measured 52.02 / 58.27 mW, so the  58.3 mW. 3.0's recovery targets stay with 3.0.   compact configurations, and
              derivative could pass on power that 3.0 had already      A table compares logic power, cell area, hold    the comparison in the README
              recovered.                                               buffers, skew and SLVT share of both layouts.
C4   medium   Keeping the base's SRAM clock lead and meeting the port  The compact holds what the lead protects: routed ``make derivative`` (hold into
              hold budgets could not both hold, as 3.0's runs showed:  hold at FF of at least +6 ps into every SRAM     every SRAM input at FF, both
              raising the tables' taps made an SRAM the earliest sink  input. The taps are chosen on a tree trial of    periods) and ``make
              and failed the budgets by up to 10 ps.                   the compact layout, with the port budgets of its liberty-budget`` on the
                                                                       own views checked on the same build. The lead    compact's views (tree trial,
                                                                       is reported.                                     run record r49)
==== ======== ======================================================== ================================================ =============================

The covers are in place. In the clean run r52 the compact's drop at its worst
phase is 1.077% and 1.150% at 800 ps, over the 1% (C1, pending with its
limits in the specification, section 17.6), and 3.0's is 1.154% and 1.202%
(run r51). The compact floorplan passes its own check and fails the base's
(C2), its power is 51.98 and 58.21 mW (C3), and hold into the SRAM inputs is
+15.3 ps at FF with the port budgets met at both periods (C4).

