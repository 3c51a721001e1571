..
   ============================================================================
   specification.rst
   Plan and specification of the echo synthesizer slice
   ============================================================================

==========================================
echo_slice specification
==========================================

1 Design
========

The echo synthesizer slice renders one radar object as up to LANES point
scatterers onto eight antenna channels. It delays the captured chirp in an
SRAM delay line, rotates each delayed sample by a Doppler phasor, scales it,
adds it into its channel, and adds the result to the channel sums of the
upstream slice. Eight slices are chained on one die. The slice is one flat
block on ASAP7 at 1.0625 GHz (941 ps) with six SRAM macros and about 50,000
standard cells.

The scene changes once per chirp. The records for the next chirp arrive on a
stream while the current chirp is rendered. They are sorted by range, the
strongest LANES records are kept, and the kept set becomes active at the next
chirp strobe. The ports, registers and cycle-level behaviour are specified in
the document "echo_slice interface". This document gives the plan: clocking,
floorplan, memories, pipelines, budgets and the units that realize them.

2 Clocks, resets and modes
==========================

The table below lists the clocks.

========== ========= ============== ===================================================
Clock      Period    Domain         Logic
========== ========= ============== ===================================================
clk        941 ps    core           sample path, lanes, channel network, tables, sorter
cfg_clk    10 ns     configuration  register port and its side of the crossing
========== ========= ============== ===================================================

Release 2.0 is laid out for a faster grade as well, with ``clk`` at 800 ps
(section 13).

The two clocks are asynchronous. Values cross only through two-flop
synchronizers behind a wrapper, as one request toggle from the configuration
side with held address and data, and one acknowledge toggle from the core with
held read data. Each reset is synchronized in its own domain by two flip-flops
and then used synchronously, because no ASAP7 scan flip-flop has an
asynchronous reset. In the next base one more register follows the core's
synchronizer (section 15.1). Every clock-gate wrapper ORs its domain's synchronized
reset into the enable, so that gated registers are reset too.

The core's reset state (reset or initialization) is synchronized into the
configuration domain, and the configuration reset into the core. While either
side is in reset, both ends of the crossing are held closed with their toggles
at 0, so that a reset of one domain never creates or hides a handshake edge.
The core's reset state lasts at least 256 cycles (the initialization), so the
configuration side always sees it.

In mode ``func`` ``scan_en`` is 0. In mode ``shift`` ``scan_en`` is 1 and both
clocks run at 100 MHz. Timing is signed off at SS (0.63 V, 100 C) for setup and
hold and at FF for hold, with 28 ps setup and 10 ps hold uncertainty and 5%
derates. The SRAM models have a typical view only and get a 10% derate, on
their delay arcs and on their setup and hold checks.

2.1 Clock trees
---------------

The ``clk`` tree starts at its pin in the middle of the south edge
(x = 91.2 um) and reaches 9,969 flip-flops, 122 clock gates and the six SRAMs.
The farthest register lies about 230 um from the pin along the routing grid,
and the tree has six to eight levels of buffers. The ``cfg_clk`` pin lies on
the north edge (x = 150.4 um), right above the 67 flip-flops and 3 clock gates
of the register port, which one root and five leaf buffers reach. Both trees
are built from LVT buffers in one pass, with the settings in the table below.

=========================== ============================ =====================================================
Setting                     Value                        Reason
=========================== ============================ =====================================================
Root cell                   BUFx12f                      2.3 fF of input for the port's BUFx2 driver, and the
                                                         drive of the trunk cells below it
Tree cells                  BUFx4f, BUFx6f, BUFx8,       smaller buffers give slow edges on the long branches
                            BUFx10, BUFx12f              of a 181 x 140 um core
Leaf cluster                30 sinks within 20 um        30 clock pins of 0.46 fF and about 30 um of wire make
                                                         about 20 fF, which BUFx6f to BUFx12f drive within the
                                                         slew aim
Slew aim at registers       30 ps at SS                  about 22 ps at TT, against the 60 ps limit, and
                                                         less insertion delay, as below
Skew limit                  25 ps                        the tree builder's own reserve for routing included
Layers                      M4 to M7, estimated as M5    M5 has 19 ohm/um, against the platform's 51 for clock
                                                         wires
Non-default rule            double spacing, upper half   the kit's rule for the trunk; none on the leaf nets
                            of the levels
SRAM clock                  own BUFx12f at the clock     see below
                            pin, fed by a BUFx12f beside
                            the driver of a net two
                            levels above the leaf
=========================== ============================ =====================================================

The flip-flops lie about 0.5 per um2 over the core outside the macros, so 30
of them fill about 8 um square, and the 20 um diameter bounds the clusters
where they are sparse. Clusters end smaller where the slew aim binds, which
gives about 750 leaves for ``clk``. An aim of 35 ps gave 670 leaves and 47
fewer tree buffers, but 17 ps more insertion delay and 8 ps more skew at SS,
and 91 more hold buffers.

The SRAMs are taken off the clock before the tree is built, because the tree
builder would give them a tree of their own that arrives well before the
registers. Each SRAM is then hung on the register tree with a buffer of its
own at its clock pin. The pin's 25 fF at the end of a wire of up to 80 um put
the SRAMs 40 to 80 ps behind their registers before, which every SRAM input
then made up in hold delay. The SRAM takes the leaf of its nearest registers
and the net two levels above it (the tap), and each SRAM has a tap of its own.
A second BUFx12f beside the tap's driver, fed from the same net, drives the
long wire to the pin buffer, so that the wire loads neither the tap nor the
registers below it. With the wire on the tap itself, three SRAMs on one tap
made the registers below it the latest of the tree, and the skew at SS was
35.8 ps; with a tap for each SRAM it was 29.8 ps, and with the second buffer
23.6 ps. Fed one level higher, the SRAMs came earlier and needed 100 fewer hold
buffers, but their long wires on a trunk net delayed the port registers below
it, which needed 135 more.

The clock gates stay where placement puts them, near their enable logic and
23 um on average from the middle of their registers. Moving each gate to the
middle of its registers before the tree was tried. It cost 470 more hold
buffers and 4 ps of setup at the tree, so it is not done.

The table below gives the insertion delay of each tree on the routed layout,
as sign-off reads it: the mean arrival at the flip-flops' clock pins, midway
between early and late, with the earliest and the latest. Skew is the latest
less the earliest.
The figures are those of sign-off run r09. The SRAM clock pins arrived 9 to
26 ps ahead of the mean at SS in run r07. Sign-off reports no arrival at
them, so that figure was not checked on the released tree.

======== ====== ============== =================== =========
Clock    Corner Mean (ps)      Earliest to latest  Skew (ps)
======== ====== ============== =================== =========
clk      SS     211.9          200.1 to 223.7      23.6
clk      FF     125.9          117.7 to 133.3      15.6
cfg_clk  SS     63.8           63.1 to 64.9        1.8
cfg_clk  FF     36.5           35.4 to 38.4        3.0
======== ====== ============== =================== =========

3 Memories and slot plan
========================

The six macros are the kit's single-port memories. Their pins lie on the left
edge on M4, and M1 to M4 are blocked over them. Each is placed behind a wrapper
whose macro instance is ``u_macro``.

=============================== ================= =============== =====================================
Wrapper instance                Macro             Size (um)       Use
=============================== ================= =============== =====================================
u_delay_line.u_replica0, 1      fakeram_256x128   16.72 x 84.00   delay line, 256 words of four samples
u_scatter_ingest.u_table0, 1    fakeram_256x64    16.72 x 42.00   ping-pong scatterer tables
u_range_sort.u_list             fakeram_256x64    16.72 x 42.00   range-ordered list
u_range_sort.u_counts           fakeram7_256x32   8.36 x 42.00    counts per bin, then start pointers
=============================== ================= =============== =====================================

A word period is eight cycles, numbered by the word cycle 0 to 7. In cycle 0
both replicas write the same word. Cycles 1 to 7 are read slots. Lane l reads
replica l mod 2 in slot 1 + floor(l / 2), so each replica serves at most four
lanes, in slots 1 to 4, and each read bus fans out to half the lanes.

A lane with delay d = 4a + b reads word W - a in every period, where W is the
word written in cycle 0 of that period, and keeps the word that it read in the
previous period. Its window of two words then holds every sample that its four
outputs of the next period need, at offset j + 4 - b for output j. The oldest
word that a lane can need (delay 1,023) is read in the period before the write
that overwrites it, so the write and read order within a period never loses a
word.

4 Sample path and latency
=========================

The datapath advances every second cycle. A lane produces one complex sample
every two cycles, and each sample takes six products: four for the rotation and
two for the amplitude. Each lane has two 16 x 12 rotation multipliers, which
compute I' in one cycle and Q' in the next, and one 17 x 6 amplitude
multiplier, which takes I' and Q' on alternate cycles. Cosine and sine come from
one shared quarter-wave table, looked up on alternate cycles and held. Every
product takes two pipeline stages (partial-product tree, then the
carry-propagate add with rounding), because one 16 x 12 product needs about 900
ps of LVT logic at SS. The channel network adds I and Q in alternate cycles
with eight masked adder trees, and the cascade adds all sixteen values in one
cycle.

The budget below follows the first sample of a word at delay 0, from its port
cycle to the cycle in which its sum is on ``casc_out_data``. Because the output
stream has the same cadence as the input, every sample then has the same
latency.

====================================================== ======
Stage                                                  Cycles
====================================================== ======
input register                                         1
wait for the fourth sample of the word                 6
write slot                                             1
wait for the latest read slot (slot 4)                 3
SRAM read                                              1
read register                                          1
holding register                                       1
common window load                                     1
sample select                                          1
rotation, two stages                                   2
I' and Q' register                                     1
amplitude, two stages                                  2
channel adder tree, two stages                         2
I and Q pairing                                        1
cascade add with saturation                            1
cascade output register                                1
total                                                  26
====================================================== ======

The bound is 32 cycles, so 6 cycles remain. The cascade path takes exactly four
cycles: the input register at the west edge, a register on the way to the
centre, the add and saturation register at the centre and the output register
at the east edge. The count is even, so the sample cadence keeps its phase from
slice to slice, and a cascade beat meets the local sum of the same input sample
when each slice's input arrives four cycles after its upstream neighbour's.

5 Table path and throughput
===========================

Records arrive at up to one a cycle into a port register. ``scat_ready`` is a
register computed from the next state of the table buffers alone, so it falls
one cycle after both buffers are taken. The one record that can be accepted
in that cycle waits in the port register until a buffer frees, so no record
is lost or taken twice. The sorter works on one table while the
other buffer fills. The counts memory is single-ported, so each
read-modify-write takes two cycles. The table below gives the budget for a full
table of 256 records.

=================================================== ======
Pass                                                Cycles
=================================================== ======
count: one read-modify-write per record             512
prefix: one read and one write per bin              512
place: pointer read-modify-write and list write     512
select: one list record a cycle into the queue      256
allocate and load the waiting set                   16
total                                               1,808
=================================================== ======

The bound is 2,048 cycles. The counts memory is cleared only by the
initialization after a core reset, and each counts word carries the epoch bit
of the table that wrote it, so a word of an older table reads as zero and no
pass clears the memory (section 12). Each record's write-back comes before the
next record's read, so records in one bin need no forwarding. A table of n
records takes T_sort = 5n + 523 cycles from its last record to the waiting
set, 1,803 for 256 records.

6 Floorplan
===========

The die is a rectangle 1.3 wide for 1 high. Its core area is the synthesized
standard-cell area with every flip-flop counted as its scan twin, plus taps
and macros, divided by the starting utilization of 0.48. The core edges lie on
whole sites, and the core height is a multiple of 2.16 um (eight rows, 45 M4
pitches), so that macros flush with the south or north core edge have their
pins on tracks. The margin from die to core is also 2.16 um. The outline was
fixed at RTL freeze and never grows; the locked limits hold its area as a
goal. The table below derives it from the frozen netlist.

=============================== ================ ====================================
Quantity                        Value            Derivation
=============================== ================ ====================================
Standard cells, scan twins      6,708.5 um2      40,316 cells of the frozen netlist
Taps                            151.6 um2        one every 25 um in each row, plus two
Macros                          5,266.8 um2      two 256 x 128, three 256 x 64, one 256 x 32
Core area wanted                25,264 um2       (6,708.5 + 151.6 + 5,266.8) / 0.48
Core                            181.224 x 140.4  width 3,356 sites of 0.054 um; 65 x 2.16 um
Die                             185.544 x 144.72 core plus 2.16 um each side, 26,851.9 um2
=============================== ================ ====================================

The macros are placed by the floorplan script from these rules, as the table
below gives them. Coordinates are the lower-left corners in um.

========================= ================ ====================== ================================================
Macro                     Size (um)        Place                  Rule
========================= ================ ====================== ================================================
replica 0                 16.72 x 84.00    (2.160, 2.160), MY     west edge from the south edge up, pins face east
replica 1                 16.72 x 84.00    (166.664, 2.160), R0   east edge from the south edge up, pins face west
table 0, table 1          16.72 x 42.00    (35.244, 100.560) MY,  flush with the north core edge, a 20 um channel
                                           (71.964, 100.560) R0   centred at 0.33 of the core width between them
list, counts              16.72 x 42.00,   (96.860, 100.560) MY,  flush with the north core edge, a 20 um channel
                          8.36 x 42.00     (133.580, 100.560) R0  centred at 0.67 of the core width between them
========================= ================ ====================== ================================================

Every macro has a 2 um halo, which keeps rows and cells out. A soft blockage
4 um deep lies in front of each replica's pins, and one over each north
channel, so that the placer leaves room for the wires into the macros. The
replicas end 14.4 um below the north macros, which leaves that band and the
centre of the core, 147.8 um wide between the replicas, for the lanes and the
channel network.

The west edge above replica 0 holds the sample and cascade input pins and their
registers, and the east edge above replica 1 the cascade output pins and
registers. The scatterer stream pins sit above the ingest channel, the chirp
strobe at the north centre, and the register port at the north-east corner.
The even lanes, which read replica 0, sit between replica 0 and the centre,
the odd lanes between the centre and replica 1, and the channel network at the centre, where
the lane buses and the cascade meet. Macros keep a 2 um halo, and the channels
in front of their pins get soft blockages. West and east pins use M4 and M6,
north and south pins M5 and M7.

Signal routing uses M2 to M7. Static drop must stay within 2% per rail, with 4
mW for each replica and 2 mW for each other macro. The chip's own drop adds to
the block's, so the grid is designed for at most 1% at the block, measured with
one feed point of each supply every 50 um in both directions, each on the
nearest M9 strap of its supply, as the chip's bumps feed it. The block's supply
pins are its M9 straps. The table below gives the grid.

======= ================================= ==================================================
Layer   Shape                             Reason
======= ================================= ==================================================
M1, M2  rails on every row, 0.018 um      the cells' own rails
M5      0.312 um straps, pitch 2.16 um    short rails between straps; four cuts on each
                                          M5 to M6 via
M6      0.416 um straps, pitch 2.88 um    spreads the current across the core
M7      0.544 um straps under each M9     carries current down beside M9 and lands the M6
        strap, pitch 6.0 um               straps (release 2.0, section 13.5)
M8      2.0 um straps, pitch 12.5 um,     a VSS and VDD pair astride each row of the
        offset 8.84 um                    chip's bumps (y = 25 um and every 50 um above),
                                          so that a bump's current leaves its M9 strap at
                                          once; denser straps would block the stacks
                                          beside them
M9      2.0 um straps, pitch 6.0 um       the widest strap and closest spacing that the
                                          kit's rules allow, since M8 and M9 have 0.4 ohm
                                          a square
======= ================================= ==================================================

The M2 to M5 stacks keep three cuts, which carry the rail current without
widening the M3 and M4 landings under every M5 strap, and the vias above M6
have the cut pitches that the kit's spacing rules need. With the
earlier grid (M5 0.12 um, M8 and M9 1.6 um at 12 um), two thirds of the drop at
the worst instance lay on M8, M9 and V8, and only 0.2 mV on the rails (run
r06). The drop rests on the M8 offset: a chip that places the block with its
bump rows elsewhere must move the M8 straps with them.

7 Units
=======

The RTL has one module per file. The estimates below are those of the plan, for
LANES = 6; section 10 gives the synthesized counts.

==================== ============================================================ ========
Unit                 Function                                                     Cells
==================== ============================================================ ========
core_reset           reset synchronizer, initialization sequencer                 100
sample_in            input register, cadence, assembles four samples into a word  800
delay_line           two replica wrappers, slot sequencer, read registers         1,500
lane (x LANES)       holding word, window, sample select, phase accumulator,      5,000
                     sine table, two rotation and one amplitude multiplier        each
channel_network      masked adder trees, cascade registers, saturating adders     8,000
scatter_ingest       strobe register, skid buffer, ping-pong tables, closing      800
range_sort           count, prefix, place and select passes                       2,500
topk_queue           LANES-entry sorted insertion queue, one record a cycle       3,000
tap_alloc            waiting and active sets, switch at the strobe                1,500
csr_port             register port, crossing, core registers and counters         2,000
total                                                                             about 50,000
==================== ============================================================ ========

Wrappers hold the library-specific parts: ``sram_256x128``, ``sram_256x64``
and ``sram_256x32`` (one macro each), ``clock_gate`` (an ICG cell with its test
enable on ``scan_en``) and ``sync_bit`` (two flip-flops).

7.1 Signals between units
-------------------------

The word cycle, the cadence and the tap switch are shared by several units.
Their timing is fixed here so that the units agree.

===================== ============== =================================================================
Signal                From           Meaning
===================== ============== =================================================================
core_rst              core_reset     synchronized core reset, active high
core_rst_next         core_reset     the value of core_rst at the next edge (next base only)
init_busy, init_addr  core_reset     initialization: writes zero to word init_addr of the delay line
                                     and counts memories, one word a cycle, 256 cycles
word_cycle[2:0]       sample_in      word cycle; 0 is the write slot. It is held at 1 until the
                                     cadence starts, and is 1 in the cycle in which sample 0 of a
                                     word is at the port
cadence_on            sample_in      1 from the cycle after sample 0 is taken
word_data[127:0]      sample_in      word to write, valid in word cycle 0 (samples 0 to 3 of the word,
                                     sample j at bits [32j+31:32j], I in the low half)
rd_data0, rd_data1    delay_line     read registers of replicas 0 and 1. The word read in slot s is
                                     there in word cycle s + 2
lane_word_offset[l]   lane           a = delay / 4 of the lane's reading tap, used in its slot
strobe                scatter_ingest chirp_strobe registered at the north edge (port cycle + 1)
set_*[l], set_count   tap_alloc      the active set, changed only at the end of tap_switch
tap_switch            tap_alloc      high in the word cycle 0 in which the waiting set becomes active;
                                     the first word cycle 0 that is at least two cycles after the
                                     strobe's port cycle
lane_out[l][15:0]     lane           rendered I in even word cycles, Q in odd ones; 0 when idle or muted
lane_channel[l][2:0]  lane           channel of the sample on lane_out
ctrl_enable           csr_port       CTRL.ENABLE
ctrl_head             csr_port       CTRL.HEAD
chan_en               csr_port       CHAN_EN
===================== ============== =================================================================

A lane takes the new read offset from ``tap_switch`` on, mutes the output word
that its next window would hold (the one selected in the following period),
and takes the new select offset, phase, gain and channel for the period after
that. The sample of lane l's window picked in word cycle 2j is output j of the
period, and ``lane_out`` carries its I six cycles later.

8 Formats
=========

Records, rounding, saturation and the sine table are given in the document
"echo_slice interface", sections 4.1 and 5. The top-K key is the gain,
MANTISSA shifted left by (15 - SHIFT), 21 bits. The rotated I' and Q' are
carried at 17 bits into a 17 x 6 amplitude multiplier, and the rounded product
is limited to 16 bits, because a full-scale sample rotated by 45 degrees
reaches 46,341. The channel sum is exact (19 bits) until the upstream value is
added, and is then limited to 16 bits.

9 Test, clock gating and cells
==============================

All flip-flops are scan flip-flops. There are 16 chains: 15 in the ``clk``
domain of balanced length and one in the ``cfg_clk`` domain, so no lockup
latches are needed. The chains are stitched by location after global placement
and re-ordered once the clock tree stands. Each chain keeps its flip-flops and
ports and is walked leaf by leaf, so that about 88% of the links join two
flip-flops on one leaf and need no hold delay. The stages of a synchronizer
stay together and in order, so no chain ends on a first stage. Every clock
gate is a wrapped ICG cell with its test enable on ``scan_en``. The half-rate
datapath, the word registers, the tap registers, the sorter and the top-K
queue are clock-gated. LVT is the main threshold, and SLVT may be used on
critical paths up to 25% of the cells. The clock tree uses LVT buffers.

Hold repair keeps 6 ps of slack beyond the 10 ps hold uncertainty, because
flat timing at the chip top reads hold inside the block 4 to 6 ps worse than
the block alone. It may use the kit's delay cells HB2xp67, HB3xp67 and
HB4xp67, which the pattern for small cells bars elsewhere. They are no
narrower than BUFx2 and give up to twice its delay per site.

10 Sizing
=========

LANES is set after the first synthesis to the value from 4 to 8 whose cell
count is nearest 50,000. No unit is shrunk or padded to reach the count. The
table below gives the first synthesis at each value (slow corner, LVT with
SLVT allowed, every register kept, before scan insertion; run r01).

===== ====== ========= ==================
LANES Cells  Registers Cell area (um2)
===== ====== ========= ==================
4     23,895 6,318     8,730
5     28,531 7,271     9,385
6     32,401 8,192     9,952
7     36,451 9,113     10,561
8     40,266 10,034    11,128
===== ====== ========= ==================

No value comes near 50,000, because a lane takes about 4,000 cells and the
channel network about 6,400, against the plan's 5,000 and 8,000. LANES is 8,
whose count is the nearest. The cell area includes the 5,267 um2 of the six
macros.

11 RTL freeze
=============

The RTL is frozen at LANES = 8. The table below gives the frozen figures. From
here on a change of the RTL needs a reason from a report, a review or a
failing test, named in its commit.

=================================== ===========================================
Item                                Value
=================================== ===========================================
LANES                               8
Synthesized cells                   40,322 (10,036 registers)
Synthesized area                    11,137 um2, of which 5,267 um2 macros
Die outline                         185.544 x 144.720 um (1.28 : 1)
Core                                181.224 x 140.400 um
=================================== ===========================================

The outline follows from section 6: the cells at the size of their scan
flip-flops (6,709 um2), the taps (152 um2) and the macros fill 48% of a core
about 1.3 wide for 1 high, and the core and the margin are whole multiples of
eight rows (2.16 um). The outline is recorded in ``signoff/outline.txt`` and
never grows.

12 ECO 1
========

Release 1.1 fixes the findings F1 to F4 of the design review (section 3 of the
document "echo_slice design review") as a functional ECO on the routed layout
of release 1.0. The RTL and the scripts of 1.0 stay as they are, so that the
1.0 database is still rebuilt from them. The fixes and their testbench cases
are patches in ``eco/``, which make applies to a copy of the sources.

The table below lists the RTL changes.

======= ================ ==================================================================
Finding Unit             Change
======= ================ ==================================================================
F1      range_sort       The select pass ends at the last record. Each counts word carries
                         in bit 8 the epoch of the table that wrote it, a register that
                         toggles when a table is taken, and a word of another epoch reads
                         as zero. The prefix pass writes every word, so one bit tells the
                         tables apart and no pass clears the memory after a sort.
F2      csr_port         A register without reset records that ``csr_req`` was low since
                         the port last left idle, and a new access needs it. A request
                         held through a configuration reset is therefore not taken again.
F3      sample_in        A slice with CTRL.HEAD = 0 starts its cadence only in a cycle
                         after one without ``casc_in_valid``, through one register.
F4      tap_alloc        An empty command and a finished queue in the same cycle load the
                         queue's set, and a replaced set that was waiting before is
                         counted one cycle later by a register that takes the place of
                         the one that deferred the queue.
======= ================ ==================================================================

With the epoch bit, the counts memory is cleared only by the initialization
after a core reset, which writes epoch 0, while the first table after it takes
epoch 1. The throughput budget of section 5 is unchanged for a table sorted
from idle. A table that ends as soon as the previous set waits now starts its
sort at once, where the select pass of 1.0 held it for up to 255 cycles.

The ECO flow runs in four steps. The two RTL versions are elaborated to
single-bit gates with the same front end, and every register bit, macro pin
and clock-gate enable whose logic cone differs is listed
(``scripts/eco_changes.py``). The patched RTL is synthesized as the base flow
does, and the cones of the listed end points are copied from that netlist
into the routed database, wired to the start points of the layout by register
name (``scripts/eco_cones.py``). The layout stage (``flow/13_eco1.tcl``) then
sweeps the old cones, gives new registers their scan twin, the clock net and
the scan enable of a neighbouring register and a place in its chain, places
the new cells in free sites with every released cell held, reroutes the
changed nets, and repairs on extracted wires only what falls below the
margins. The released layout kept at least 41 ps of setup slack on these
wires, so the repair works only on paths that the change made worse, with a
setup margin of 30 ps. Fill, GDS and views follow as in the base flow.

Release 2.0 carries the fixes of ECO 1 in its RTL, and its testbench and model
are those of 1.1. The patches, the ECO stage and its scripts left the working
tree with that merge and stay in the commit of release 1.1 (1a4836e), which
``make release-1.1`` clones and builds.

13 Release 2.0
==============

Release 2.0 is the next base of the slice. It carries the fixes of ECO 1 in
its RTL, and one layout, in the outline and with the pins of release 1.1, is
closed at 800 ps (1.25 GHz, 625 MS/s per channel) and also signs off at the
specification's 941 ps. Every port, pin, pin order and port budget stays as in
1.1, and the block is cycle for cycle the same: a sample takes 26 cycles, a
cascade beat 4, and a table of 256 records at most 1,803 cycles from its last
record to the waiting set. Timing is won inside the existing stages, by
synthesis, placement, sizing, threshold and clock tree. No pipeline stage is
added.

13.1 Constraints at both grades
-------------------------------

The functional constraints take the period of ``clk`` from ``CLK_PERIOD_PS``,
941 by default. The layout is built at 800, and the second sign-off
configuration times it at 800 with the same constraint files. Uncertainty
stays at 28 ps for setup and 10 ps for hold, and the shift mode stays at
100 MHz. The bounds on the two clock crossings and on both resets are one
period of ``clk``, so they tighten with it. ``cfg_clk`` stays at 10 ns, which
is 12.5 periods of ``clk`` at 800 ps and 10.6 at 941 ps. The proof of the held
register request covers a ``cfg_clk`` period of 10 to 13 ``clk`` periods, so
both grades. The testbench's model leaves register answers open around a
core reset for a window that follows the ``cfg_clk`` period, so at 800 ps the
testbenches, the power workload and the timing of sign-off all run
``cfg_clk`` at 10 ns. ``make bench-1250-cfg-9.2`` also runs the main
testbench with ``cfg_clk`` at 9.2 ns, 11.5 ``clk`` periods.

The port budgets are absolute, so the time left inside the block shrinks by
the full 141 ps. The table below gives, for each interface, the time from the
mean clock arrival to the first register or from the last register to the pin,
after the budget and the 28 ps of setup uncertainty.

============================== ========= ================ ================
Interface                      Budget    Inside at 941    Inside at 800
============================== ========= ================ ================
``rx_*`` in                    376 ps    537 ps           396 ps
``casc_in_*`` in               330 ps    583 ps           442 ps
``casc_out_*`` out             330 ps    583 ps           442 ps
``scat_*`` in, ``scat_ready``  515 ps    398 ps           257 ps
``chirp_strobe`` in            470 ps    443 ps           302 ps
``scan_*`` in and out (func)   470 ps    443 ps           302 ps
``csr_*`` (on ``cfg_clk``)     5,000 ps  4,972 ps         4,972 ps
============================== ========= ================ ================

These are the times before the register's clock-to-output or setup and before
the 5% derates, which take about 35 ps more from each (design review, finding
G3).

13.2 Timing at 800 ps
---------------------

The routed layout of 1.1 misses 800 ps by 103 ps at SS, with a total of
-49 ns over the failing ends. The table below gives the worst path of each
class on that layout, timed at 800 ps with its extracted wires. Launch and
capture are the clock arrivals at the two registers, and logic is the data
path after clock-to-output. All the core classes end within 5 ps of each
other, because repair at 941 ps stopped every path at about the same slack.

==================== ======== ======== ======== ======== ======= =============================
Class                Slack    Launch   Capture  Logic    Cells   Path
==================== ======== ======== ======== ======== ======= =============================
Lane coefficients    -103 ps  233 ps   195 ps   751 ps   28      word counter to coefficient
                                                                 select
Lane products        -100 ps  232 ps   195 ps   748 ps   33      16 x 12 product, 13 full
                                                                 adders in the carry chain
Lane amplitude       -101 ps  236 ps   202 ps   753 ps   32      17 x 6 product, 12 full adders
Channel network      -98 ps   235 ps   202 ps   765 ps   34      masked adder tree, 13 full
                                                                 adders
Tap allocation       -99 ps   234 ps   199 ps   729 ps   19      queue valid to waiting record
SRAM inputs          -78 ps   233 ps   180 ps   678 ps   24      word counter to replica 1
                                                                 address, 50 ps setup
Counts SRAM read     -49 ps   208 ps   194 ps   555 ps   22      240 ps access, prefix adder
``rx_valid`` in      -13 ps   --       --       --       --      port to word counter
``scat_ready`` out   -22 ps   --       --       --       --      register to north pin
==================== ======== ======== ======== ======== ======= =============================

On every core class the launching register is clocked 33 to 53 ps after the
capturing one, which CRPR reduces by 10 to 17 ps. About 21 ps of that is the
5% derate on the two branches of about 212 ps, so the nominal skew is 11 to
17 ps (design review, finding G1). The datapath logic of 750 ps is mostly the
carry chains of the products and sums, built from full-adder cells that have
only one size. Two port paths miss by 13 and 22 ps, because their budgets do
not move with the period.

The plan closes the gap in four steps, each judged at the tree stage or at
global route before the next:

1. The layout no longer times setup from ``scan_en``. The flow leaves
   ``scan_en`` free, so that shift paths get hold repair, and so far also timed
   its setup paths in functional mode against ``clk``, through the crossing
   bound into the register port. At 800 ps these read -120 ps after the tree,
   and the repair judged the target out of reach and stopped early. No
   sign-off mode times a path from ``scan_en``: the functional mode holds it
   at 0 and the shift mode at 1. In 1.0 the same paths set the flow's worst
   slack about 50 ps below sign-off's (run r03).
2. Synthesis aims at 800 ps with more effort. At medium effort its estimate
   missed by 111 ps with 40,878 cells, and at high effort by 59 ps with 39,786.
3. Repair runs at high effort and pays up to 10% of cell area for 1% of
   period. The core is about 50% full after the tree, so the area is there.
   SLVT may rise to 25% of the cells, and each stage reports its share.
4. Only if these leave a miss: useful skew on the worst leaves (a buffer
   inserted on the leaf net of a late capture register, after the tree and
   ahead of repair), and the port registers of ``rx_valid`` and ``scat_ready``
   placed against their pins.

Steps 1 to 3 met 800 ps without step 4 (run r18). Synthesis at high effort
gave 39,780 cells, and with ``scan_en`` out of the layout's setup timing the
repair rebuilt the adder chains and sized them: at global route the worst
slack at SS was +35 ps, and after routing +40 ps in the flow, with 18% SLVT.
No useful skew was added and no logic was moved across a register, so no
register or port sees a change. The table below gives the worst path of each
class on the routed layout of run r18 at SS and 800 ps, as the flow reads it
on extracted wires.

==================== ======== ======== ======== ======= ======================================
Class                Slack    Logic    Cells    Full    Path
                                                adders
==================== ======== ======== ======== ======= ======================================
Lane products        +40 ps   581 ps   30       7       coefficient to product
Channel network      +45 ps   598 ps   28       12      lane channel to east sum
Lane amplitude       +59 ps   588 ps   28       7       mantissa to scaled sample
Lane coefficients    +98 ps   553 ps   26       0       word counter to coefficient select
SRAM inputs          +98 ps   384 ps   22       0       counts read to counts write data
Counts SRAM read     +153 ps  372 ps   22       6       counts read to prefix sum
Tap allocation       +177 ps  442 ps   21       4       queue valid to waiting record
``scat_data`` in     +45 ps   --       --       --      port to the port register
``scat_ready`` out   +75 ps   --       --       --      register to north pin
==================== ======== ======== ======== ======= ======================================

13.3 Setup slack of release 1.0
-------------------------------

Setup slack at SS fell from +102.7 ps in run r04 to +46.3 ps in release 1.0
(run r09) on the same synthesized netlist, and both worst paths lie in the
lane multipliers (run r19). The designed clock tree reaches both the launch
and the capture registers about 22 ps earlier than the tree of r04, so their
skew is unchanged. It splits some multiplier register pairs nearer the root,
which costs up to 20 ps of reconvergence credit on those pairs, 10 ps being
typical in both layouts. Most of the change lies in the data cells. In r04 the
repair met the ``scan_en`` paths of step 1 at the SE pins of the ``cfg_clk``
registers, within a few picoseconds of its margin, and because it sizes every
cell together while any end fails, it moved the lanes' adder chains to SLVT
and larger drives that no timed path needed. The earlier clock of the
designed tree gave those ends more than 25 ps of margin, so the repair stopped
early and left the chains at LVT. With the ``scan_en`` setup ends taken out of
its repair, the layout of r04 reads +49.0 ps at sign-off on its own tree. The
released slack was therefore the margin of the lanes as sized for timing, and
the figure of r04 held about 54 ps bought by paths outside the functional mode.

13.4 Clock tree and hold
------------------------

The trees keep the settings of section 2.1. At 800 ps the tree is the same;
only repair around it changes. In 1.0 the stages before routing repaired hold
on estimated wires to 6 ps beyond the uncertainty, and after detailed routing
the extracted wires read hold at FF 4 to 5 ps worse on a few hundred ends
(1.9 ps at worst, against 6.9 ps at global route). The stage on extracted wires
then added 903 buffers to reach its own 5 ps (run r08). The cause is the
estimate, which gives the short hold paths more wire delay than extraction.
Release 2.0 repairs hold before routing to 6 ps plus what the estimate was
seen to err, so that the buffers go in while cells can still move and are
routed with the rest. The stage on extracted wires keeps 6 ps, the margin of
section 9 (design review, finding G4). With 11 ps before routing, extraction
read hold at FF 5.8 ps worse than global route, and that stage added 485
buffers; with 12 ps it added none (run r18). On the final layout, with the
pins of 1.1, extraction read 5.8 ps against 12.0 ps at global route again,
and the stage added 251 of the 4,319 hold buffers (6%, against 903 of 3,508
in 1.0). The estimate's error is thus 6 ps give or take a few tenths, and the
margin before routing sits at its edge. Hold buffers are counted by class
(scan links, SRAM inputs, port paths, functional) and by the stage that added
them, against 3,549 in 1.1.

More SLVT makes data paths faster at FF too, so hold at FF gets harder where
an SLVT cell sits on a short path. The share is watched at each stage, and the
hold classes are compared with 1.1.

13.5 Grid and drop
------------------

Static drop scales with the current. The first routed layout of 2.0 drew
59.4 mW on the 800 ps workload, 22.4 mW in the logic and 37.0 mW in the
macros, and its drop on the grid of section 6 was 1.07% on VDD and 1.02% on
VSS, over the block's share of 1% (design review, findings R9 and G5). The
worst VDD point lay on the west core edge above replica 0, and the mean drop
was half the worst, so most of it was common to the block. The M9 straps are
the block's supply pins and stay as they were, and M8 is already at the
deck's largest width of 2.0 um. The grid was changed below them:

- an M7 strap of 0.544 um under each M9 strap, joined to M6, M8 and M9, which
  carries current down beside the thin M9 and lands every M6 strap that
  crosses it;
- M6 straps of 0.416 um in place of 0.288 um;
- M5 straps of 0.312 um in place of 0.216 um.

A trial with the wider M5 and M6 alone overflowed global route on 3 edges,
since the wider M6 took signal tracks, and was not judged for drop. With all
three the drop was 0.74% on VDD (5.18 mV) and 0.77% on VSS (5.41 mV) at
59.3 mW (run r18), and M7 still routes every signal that needs it. Section 6
gives the grid as built.

13.6 Spare cells
----------------

Spare cells let a later fix be made in metal only. They stand in 35 groups of
14 cells, one group near the centre of each tile of a 7 x 5 grid over the
core, 490 cells in all, about 1% of the final layout's cells. Every standard
cell must lie within 30 um of a group's centre, measured along x and y as a
wire to it runs. A cell lies at most half a tile's width plus half its height
from its tile's grid point, 27.0 um, so a group can stand 3 um off its grid
point and keep the reach. A 5 x 5 grid of larger groups gives 32.2 um at a
tile's corner (design review, finding G9). The table below derives the grid.

============================ =================== ==========================================
Quantity                     Value               Derivation
============================ =================== ==========================================
Reach                        30 um               from any standard cell's centre to a
                                                 group's centre, along x and y
Grid                         7 x 5 groups        pitch 25.89 x 28.08 um, the core width and
                                                 height over 7 and 5
Largest distance in a tile   27.0 um             12.94 + 14.04 um
Cells per group              14                  1% of 47,000 cells over 35 groups, 13.4
Spare cells                  490                 35 x 14
============================ =================== ==========================================

The table below gives the mix of each group. Every input is tied to the
group's TIEHI or TIELO cell, split between the two so that neither carries the
whole group, and every output is left open.

====================== ===== ======== ===================== ===========================
Cell                   Count Kind     Inputs                Note
====================== ===== ======== ===================== ===========================
INVx2_ASAP7_75t_L      3     inv      TIELO
BUFx2_ASAP7_75t_L      1     buf      TIELO
NAND2x1_ASAP7_75t_L    2     nand2    TIEHI
NOR2x1_ASAP7_75t_L     2     nor2     TIELO
AOI22x1_ASAP7_75t_L    1     aoi22    TIELO
OAI22x1_ASAP7_75t_L    1     oai22    TIEHI
SDFHx1_ASAP7_75t_L     2     sdff     D, SI, SE to TIELO    clock from the clk tree
TIEHIx1_ASAP7_75t_L    1     tiehi                          drives 6 inputs
TIELOx1_ASAP7_75t_L    1     tielo                          drives 16 inputs
====================== ===== ======== ===================== ===========================

A spare cell is named ``spare_r<row>_c<column>_<kind>_<index>``, with row 0 at
the south edge and column 0 at the west edge, for example
``spare_r2_c3_nand2_0``. The ties of a group drive the nets
``spare_r<row>_c<column>_high`` and ``spare_r<row>_c<column>_low``. A frozen
table of a later fix can list them as ``spare_*``.

The groups are made in the global placement stage, right after the placer and
before the first repair. Each group is a cluster of five rows on legal sites
at the free place nearest its grid point, clear of the macros, their halos and
5 um of the core edge, where the port buffers go. It keeps out of the soft
blockages in front of macro pins unless its grid point lies in one, since the
cells in the north channels need a group too. The cells are placed FIRM, so
that legalization places the design round them. All but the flip-flops are
dont_touch from the start, and so are the tie nets.

A spare flip-flop is a scan flip-flop, so that a fix that takes one can also
stitch it into a chain. Until then it is off the chains, which the chain
stitching, the floorplan check and the scan shift simulation allow for by its
name. Its clock pin is on the net of port ``clk`` from the start, so that the
tree builder balances it as one more sink and a fix needs no clock wire. The
tree builder must reconnect that pin, which a dont_touch cell forbids, so the
flip-flops are marked dont_touch right after the tree is built. A flip-flop
has no reset, and its output is read by nothing until a fix uses it.
``make spares-check`` checks the mix, ties, open outputs, clocks, places,
dont_touch and reach on the placed layout, and ``make spares-check-final``
also finds every spare unchanged in the final layout. ``make spares-trial``
makes a trial fix on the final layout, in a database of its own. It moves
the input of one inverter and one flip-flop in three groups from the tie net
to a nearby design net, routes the changed nets again, and fails on a router
violation or on any cell that was added, removed, resized or moved. A fix
lifts dont_touch from the cell and tie net that it changes and sets it
again.

13.7 What the integrator sees
-----------------------------

The abstract keeps the outline, the pins, their layers and their order of 1.1.
The floorplan takes the die from the frozen outline (finding G10) and every
signal pin from a table of the 1.1 layout, ``flow/pins.txt``, which ``make
pins-freeze`` writes from that layout's final DEF (finding G11). The main
sign-off configuration compares pins, pin order and outline with the 1.1
layout, built by make from its commit. The M9 supply straps, which are the
supply pins, are unchanged. The timing views are written from the layout at
800 ps, at SS, TT and FF, each in a session of its own, and the functional
constraints at both periods beside them. The block signs off at 941 ps and at
800 ps, each under the same locked limits, whose period of ``clk`` is the
longest allowed (finding G6).

14 Release 2.1
==============

Release 2.1 fixes the findings H1 to H3 of the document "echo_slice design
review" (section 5) as a change of the 2.0 layout in metal only. Every cell
of 2.0 keeps its master, place and orientation, the fill included, and the
new logic is made from the spare cells of section 13.6. The RTL change and
the testbench changes are patches in ``eco/``, which the make of release 2.1
(commit 96f0155) applied to a copy of the 2.0 sources. The scripts named
below are those of that commit, and ``make release-2.1`` rebuilds and signs
off the release from it. The next base holds the change in its own RTL
(section 15).

14.1 RTL change
---------------

The table below lists the change. No flip-flop is added, and only five
registers and no output port change their next state.

======= ================ ==================================================================
Finding Unit             Change
======= ================ ==================================================================
H1      scatter_ingest   In a core reset, ``draining`` takes the state of the table after
                         the record in the port register: 1 if a table is open or its rest
                         is being discarded, 0 if the record closes it. With the
                         configuration side in reset too it is cleared, as in 2.0.
H1      scatter_ingest   ``in_valid`` and ``in_last`` have no reset. ``scat_ready`` is
                         still 1 in the first cycle of a core reset, so a record can be
                         taken at the edge where the reset begins. The two registers keep
                         it for one cycle, and the next state of ``draining`` counts it.
                         From the second cycle ``scat_ready`` is 0, so ``in_valid`` is 0.
H2      csr_port         CTRL.HEAD is cleared by a core reset only while the core sees
                         the configuration side in reset (``config_down_sync``, brought
                         out as ``cfg_in_reset``).
H3      csr_port         ID's version byte reads 0x21.
======= ================ ==================================================================

The core tells a reset of its own domain alone from the power-up by the
configuration side's reset state, which it already synchronizes for the
register crossing. At power-up both resets must be low together for at least
five ``cfg_clk`` cycles (document "echo_slice interface", section 7.4). The
four-state reset simulation of the 2.1 netlist starts with both resets low and
every register unknown, and checks that ``ctrl_head`` and ``draining`` read 0
after both resets acted.

14.2 Metal-only change
----------------------

The ECO runs in three steps.

1. The patched RTL is synthesized as the base flow does. Its netlist is the
   one that the equivalence check of 2.1 compares with the layout.
2. The 2.0 RTL and the patched RTL are elaborated to single-bit gates with the
   same front end, and every register bit, macro pin and output bit whose
   logic cone differs is listed (``scripts/eco_changes.py``). A register is
   named by its deepest alias, the first in alphabetical order among aliases
   of equal depth, so that the new port ``cfg_in_reset`` renames nothing. The list holds exactly ``draining``,
   ``in_valid``, ``in_last``, ``ctrl_head`` and ``csr_rdata[13]``.
3. The ECO stage (``flow/13_eco2.tcl``) opens the final database of 2.0. For
   each listed register it builds the new next state from spare gates, whose
   inputs it finds by query: a register's pin by the register's RTL name, the
   register's present D net, and for H1 and H3 one net of the 2.0 netlist,
   checked by its driver's master. It stops unless the registers that it
   rewires are exactly those of the list. Each fix takes the free spares of
   the group nearest to the cells that it joins, lifts ``dont_touch`` from
   the spares and tie nets that it changes and sets it again, and moves the
   register's D pin to the last gate. For ``in_valid`` and ``in_last`` the
   input of the D gate that carries ``~core_rst``, traced back through the
   reset's buffers and inverters to its synchronizer, moves to the nearest
   group's tie-high net. The changed nets lose their wires and are routed
   again, incrementally. The stage fails on a router violation, on a marker
   of the design rule check, on an antenna violation and on any cell that was
   added, removed, resized or moved. It writes the database, DEF, netlist
   and SPEF, and make writes the GDS, views and picture from them as in the
   base flow.

Each fix gives the register's next state of the patched RTL in every state,
reachable or not, so that the equivalence check proves it register by
register. The ASAP7 flip-flops have only QN, so the synchronizer of ``rst_n``
gives ``core_rst`` at its QN, and that of the configuration state
``~cfg_in_reset``. AOI22 and OAI22 serve as NAND2 with one pair of inputs on
the low tie. The table below gives the gates.

====== ============================================================== ====================
Fix    Next state in gates                                            Spares
====== ============================================================== ====================
H1     D' = D + core_rst & ~cfg_in_reset & ~(in_valid & in_last)      2 NOR2, 2 NAND2,
       & ~(~draining & E), E = ~record_in & (open_count = 0),         AOI22, OAI22, INV
       a net of the 2.0 netlist
H1     ``in_valid``, ``in_last``: the ``~core_rst`` input of the D    none (tie net)
       gate on the high tie
H2     D' = D + core_rst & ~cfg_in_reset & ctrl_head                  NAND2, 2 NOR2, INV
H3     D' = D + ID read, from the complement of the ID read's select  INV, NAND2
       that bit 8 of ``csr_rdata`` already uses
====== ============================================================== ====================

14.3 Result
-----------

The table below gives the spares that the stage took, the free group
nearest to the cells that each fix joins (run r28, rebuilt byte for byte by
the clean runs).

====== ======= =================================== ==================================
Fix    Group   Spares                              End point
====== ======= =================================== ==================================
H1     r4_c5   2 NOR2, 2 NAND2, AOI22, OAI22, INV  D of ``draining``
H1     r4_c5   tie-high net                        ``~core_rst`` inputs of the D gates
                                                   of ``in_valid`` and ``in_last``
H2     r3_c2   NAND2, 2 NOR2, INV                  D of ``ctrl_head``
H3     r4_c6   INV, NAND2                          D of ``csr_rdata[13]``
====== ======= =================================== ==================================

The 13 spares left 477 of 490 free, and every group keeps at least 7. The
change rerouted 19 nets and added 13, 32 in all against a goal of at most
200, and added 424.3 um of signal wire on M2 to M7, 164.0 um of it on M6.
Most of the wire carries the outputs of the two reset synchronizers to
groups r4_c5 and r3_c2, up to 114 um away along x and y. No cell was added, removed, resized or moved, the
fill is that of 2.0, and the abstract is byte for byte that of 2.0.

The table below gives the slack of the five registers in the sign-off of
run r30. The worst setup slack of the block is that of 2.0 at both periods,
at the scatterer stream's port registers.

=========================== ============ ============ ==========
Register                    Setup, SS,   Setup, SS,   Hold, FF
                            941 ps       800 ps
=========================== ============ ============ ==========
``draining``                +281.5 ps    +140.5 ps    +51.1 ps
``in_valid``                +170.5 ps    +29.5 ps     +27.1 ps
``in_last``                 +186.0 ps    +45.0 ps     +25.4 ps
``ctrl_head``               +201.0 ps    +60.0 ps     +63.3 ps
``csr_rdata[13]``           +768.2 ps    +627.2 ps    +41.7 ps
=========================== ============ ============ ==========

A first version of H1 masked the ``scat_ready`` port with ``~core_rst``
instead of keeping the record in ``in_valid`` and ``in_last``. The NOR2 in
the output path missed the port's budget at 800 ps by 122.6 ps, since the
reset synchronizer's output, loaded by the spares' wires, and a NOR2x1
driving the output buffer took 292 ps together (run r28, from a report
that was not kept).

14.4 For the next base
----------------------

The ID version is a constant of the read multiplexer, and H3 could be made
only because bit 8 of an ID read already had a select of its own to borrow.
The next base holds the version byte in eight tie cells, one per bit, whose
outputs a metal-only change can strap to the other tie, so that any later
version is a change of eight connections at most.

15 Next base
============

The RTL of the next base, release 3.0, holds the change of release 2.1 in its
own sources, written as the base should hold it rather than in the form that
spare gates allowed. It fixes the findings K1 and K2 of the document
"echo_slice design review" (section 6) and holds the ID version in cells
that a metal-only release can strap again. Its testbench and model hold the
cases of 2.1 and of K1 and K2. The patches of 2.1 stay in ``eco/`` as a
record, and the base does not apply them.

15.1 RTL change
---------------

The table below lists the change against the RTL of 2.0. The rows H1 and H2
give the outcome of 2.1 in the form of the base.

======= ================ ==================================================================
Finding Unit             Change
======= ================ ==================================================================
H1      scatter_ingest   In a core reset, ``draining`` takes the state of the table after
                         the record in the port register, as in 2.1, and is cleared with
                         the configuration side in reset too.
H2      csr_port         CTRL.HEAD is cleared by a core reset only while the core sees
                         the configuration side in reset (``cfg_in_reset``), as in 2.1.
K1      core_reset       A third register after the two-flip-flop synchronizer drives
                         ``core_rst``. ``core_rst_next``, the synchronizer's output, is
                         the value that ``core_rst`` takes at the next edge.
K1      scatter_ingest   ``scat_ready`` is cleared while ``core_rst`` or
                         ``core_rst_next`` is 1, so it is 0 in every cycle of a core reset
                         of any length. ``in_valid`` and ``in_last`` are cleared by the
                         reset again, since no record can arrive in a reset cycle.
H3      csr_port         ID's version byte comes from ``id_version``: eight tie cells,
                         one per bit, set by ``rtl/id_version.svh`` to 0x30.
======= ================ ==================================================================

The third register delays every effect of ``rst_n`` on the core by one cycle
against 2.1, at its start and at its end, except the fall of ``scat_ready``,
which stays at the second edge after the first edge that samples ``rst_n``
low (document "echo_slice interface", section 7.1). The record accepted in the cycle before the reset acts is in
the port register in the reset's first cycle, where the next state of
``draining`` counts it, as 2.1 counted a record taken in the reset's first
cycle. K2 changes no RTL.

15.2 Version cells
------------------

Each bit of the version byte is the output of a tie cell of its own:
TIEHIx1 for a 1 and TIELOx1 for a 0, in the LVT library. Synthesis keeps
the eight cells (``dont_touch``), so the read multiplexer of ID takes each bit
from a net and not from a constant folded into its gates, and the floorplan
stage marks them ``dont_touch`` in the database, so no later stage removes or
resizes them. They carry the names ``u_csr_port.u_id_version.g_bit[N]``
followed by ``g_high.u_tie`` or ``g_low.u_tie``, and the placer puts them
beside the read multiplexer that they feed.

A metal-only release gives a new version as follows.

1. ``rtl/id_version.svh`` gets the new version. The testbench and the model
   read the expected version from that file, so no test file changes, and
   the equivalence check compares the changed layout with the synthesis of
   the changed file.
2. For each bit that changes, the ECO stage disconnects the bit's net from
   its tie cell and connects it to a tie output of the other value: the tie
   cell of another version bit that has that value, or a tie cell of the
   nearest spare group (section 13.6). The old tie cell stays in place with
   its output open.
3. The changed nets are routed again, and no cell is added or moved.

A version with all eight bits of one value takes its other ties from a spare
group, since the version cells then hold no tie of that value.


15.3 Trial layout
-----------------

The base was laid out with the flow and settings of 2.0, changed only to
mark the version cells ``dont_touch``, at the same outline, pins and pin
order (runs r36 and r39). It is the starting
point of the recovery of power and area for release 3.0 and is not a
release, so its views are not committed. The table below gives its main
figures from the sign-off of run r36.

=============================== ======================= =======================
Figure                          941 ps                  800 ps
=============================== ======================= =======================
Setup WNS at SS and FF          +183.1 ps, +289.0 ps    +42.1 ps, +148.0 ps
Hold WNS at SS and FF           +26.2 ps, +7.4 ps       +26.2 ps, +7.4 ps
Power on the workload           52.5 mW                 58.8 mW
Drop, VDD and VSS               0.669%, 0.685%          0.744%, 0.763%
=============================== ======================= =======================

It has 39,083 cells after synthesis and 46,334 placed, 3,444 of them hold
buffers and 10.0% SLVT. Where its power and cells go is the subject of run
r38.


16 Release 3.0
==============

Release 3.0 is the base of section 15 laid out again to draw less power and
fewer cells at both grades. Its function is the base's: the testbench and the
model are those of the base, and the cycle behaviour at every port is
unchanged. Its abstract is that of 2.1, since the outline, pins and pin order
stay frozen against release 1.1. The SRAMs are left out of the recovery,
because their power in sign-off is the kit's placeholder Liberty and the
stated part, which no change of the block moves. Targets are therefore set on
the logic power, which is the sign-off power less the SRAMs' Liberty and
stated parts (``logic_power_mw`` in sign-off). The plan and its review are in
the document "echo_slice design review", section 7.

16.1 Clock gating
-----------------

The power analysis of the base (run record r38, section 5) found free-running
register groups that hold their value in most cycles of the workload. Release
3.0 gates them with the project's clock gate (an ICGx1 with its test enable on
``scan_en``, which the core reset holds open). Each gate closes only where its
registers would load their own value, so every enable is exact, and the
registers keep their names. The table below lists the 28 new gates (843
register bits) and the condition under which each is closed.

==================== ============================== ===== ==============================================================
Unit                 Registers                      Bits  Gate closed while
==================== ============================== ===== ==============================================================
lane (each of 8)     ``scaled``                     18    ``scaled`` is 0, and ``rotated`` or the coefficient's mantissa
                                                          is 0
lane (each of 8)     ``lane_out``                   16    ``lane_out`` is 0, and the output is off or ``scaled`` is 0
channel_network      ``west_sum``                   144   every west sum and the outputs of lanes 0, 2, 4 and 6 are 0
channel_network      ``east_sum``                   144   every east sum and the outputs of lanes 1, 3, 5 and 7 are 0
channel_network      ``channel_sum``                152   every channel, west and east sum is 0
csr_port (each of 6) ``event_count``                16    no event in the cycle and no write that clears the counter
scatter_ingest       ``buffer_count``               18    no table is done
scatter_ingest       ``last_count``                 9     no table closes
range_sort           ``prefix_sum``                 8     neither the take state nor a prefix step
==================== ============================== ===== ==============================================================

The zero tests read registers only, so the enables settle early in the cycle.
On sign-off's workload activity the sum gates pass 40 to 45% of the clock
edges, the lanes' scaled and output gates 40 to 45%, and the counter gates 1
to 9% (run record r43).

Each lane's products, rounded values and rotated value were gated in the same
way in one trial (24 more gates, 984 bits). They hold in 44% of the cycles
of a run of the RTL from zero, but sign-off runs the workload on the netlist
from a random start, where an idle lane multiplies stale samples, and there
their gates were open in 99.4% of the cycles. The trial drew 0.5 mW more
logic power and about 900 more cells, so those gates were taken out again
(run record r42).

Synthesis of the base no longer gated 60 register bits that 2.1's synthesis
had behind inferred gates (``buffer_count``, ``last_count``, ``fill_buffer``,
``prefix_sum``, and each lane's ``muting``, ``output_live`` and
``switch_wait``). Its estimate missed 800 ps by 14 to 17 ps, and it then
keeps the multiplexers of enables that it judges late, so the same flow gave
57 inferred gates where the RTL of 2.1 gave 70. The multi-bit groups among
them are gated in the RTL now (``buffer_count``, ``last_count`` and
``prefix_sum``, 35 bits). The 25 one-bit registers are left to synthesis,
since a gate of their own costs about as much as it saves.

The equivalence tool did not decide the placed netlist against the RTL of
the base (``make equiv-base``). With registers free and matched after the
reset, its search used up its share after 2,353 s, and again after 2,376 s
with the unset registers taken as chosen after the reset, without finding a
relation. With registers paired by name it stopped on registers that no name
pairs (run record r42).
The exactness of the gates is covered instead as the table below gives.

=================================== ===================================================================
Gates                               Cover
=================================== ===================================================================
lane ``scaled`` and ``lane_out``    proof ``tests/survivors/lane_gates.sby``: each gate is closed only
                                    while its register would load its own value, and is closed
                                    whenever the lane is idle
channel sums                        proof ``tests/survivors/network_gates.sby``, in the same terms
event counters, ingest counts,      checks bound into the bench's probe build
sorter prefix sum                   (``tests/probes/gate_checks.sv``): in every cycle of every bench
                                    run, a closed gate outside a core reset leaves a register whose
                                    next value in the base's RTL is its present one
=================================== ===================================================================

The proofs run in ``make survivors-formal`` and the checks in ``make bench``.
``make gates-formal-bad`` and ``make gate-checks-bad`` mutate one enable each
and must see the proof or the check fail. The idle half of the proofs covers
what the bench cannot see, since a gate that opens more often than it must
changes no port, and sign-off's mutants left such a mutant of the scaled
gate.

16.2 Rules kept
---------------

The SRAM clocks are not gated, because the lead of each SRAM clock over the
mean register clock covers hold into the macros. The base's least lead was
18.0 ps at SS and 6.5 ps at FF (run r36), and ``make recovery`` states the
arrival at each SRAM clock pin against the register mean at SS and FF and
fails a layout below those figures. The routed block keeps 6 ps of hold slack
at FF, which the chip's flat timing needs, so the routed repair aims at 6 ps
and the pre-route margin stays at 12 ps (run record r41).

The SRAM's clock buffer takes its tap two levels above the leaf of its
nearest registers, as in the base, and table 0 three levels above. The timing
views give the chip the block's earliest and latest clock sink, and the port
hold budgets count from the earliest, so an SRAM tap higher in the tree that
makes an SRAM the earliest sink takes hold margin from the ports. With every
SRAM or both tables three levels above the leaf, the views missed the port
hold budgets by up to 12 ps (``make liberty-budget``), and with two levels
for all, table 0 led by 14.5 ps only.

16.3 Layout
-----------

The layout keeps the outline, pins, pin order and macro places of release
1.1, and its abstract equals that of 2.1. The flow changed as the table below
gives, each change with the run that justified it (run record r42).

============================== ================================= ================================================
Stage                          Change                            Reason
============================== ================================= ================================================
Power grid                     two cuts a rail, split on M3, in  stock AUX.2 markers of the default draw from
                               the M2 to M5 stacks, and 2 x 2    122,690 to 44,688, with the drop at 800 ps
                               cuts at the M5 to M6 crossings    under 0.9% (runs r42 and r44)
Clock tree                     table 0 tapped three levels above SRAM lead at SS (section 16.2)
                               the leaf
Repair before routing          setup repair changes the cells of the repair of the whole block rebuilt thousands of
                               failing paths alone               cones and added about 3,300 cells
Global route                   reserve 0.05 of every layer       0.12 and 0.10 left one edge over in the gated
                                                                 layouts
============================== ================================= ================================================

16.4 Targets and results
------------------------

The table below gives each target of release 3.0 with the base's figure (run
r36) and the figure of the clean run r44, at 941 ps and 800 ps where the two
differ. Three of the eleven targets are met.

=================================== =============== =============== =============== ====
Figure                              Base (r36)      Target          3.0 (r44)       Met
=================================== =============== =============== =============== ====
Logic power on the workload         18.49, 21.77 mW 17.6, 20.7 mW   18.04, 21.25 mW no
Sign-off power on the workload      52.48, 58.79 mW 51.6, 57.7 mW   52.02, 58.27 mW no
Standard-cell area without taps     7,390.2 um2     7,300 um2       7,382.9 um2     no
Placed standard cells               46,334          45,500          45,801          no
Hold buffers                        3,444           2,600           3,122           no
Hold slack at FF, routed            +7.4 ps         +6 ps           +10.2 ps        yes
Register clock skew at SS           27.9 ps         22 ps           26.2 ps         no
Least SRAM clock lead, SS and FF    18.0, 6.5 ps    not less        10.4, 6.2 ps    no
SLVT share                          10.0%           8.6%            20.5%           no
Stock AUX.2 markers, default draw   122,690         60,000          44,688          yes
Static drop at 800 ps, VDD and VSS  0.744, 0.763%   1.0%            0.871, 0.832%   yes
=================================== =============== =============== =============== ====

The targets of the mission hold at both grades: setup and hold at SS and FF
(setup +149.2 ps at 941 ps and +8.2 ps at 800 ps at SS), the port budgets of
the timing views, the drop within 2%, SLVT within 25%, signal routing on M2
to M7, the latency and sort goals, no overflow, no judged DRC marker and LVS.

16.5 What limits the missed targets
-----------------------------------

Each target below was missed after the attempts that run records r41 and r42
give, and stays open with its best figure.

- **Logic and sign-off power.** The 28 gates saved about 0.6 mW at 941 ps.
  Gates on the lanes' products saved nothing, because sign-off's workload runs
  the netlist from a random start and an idle lane multiplies stale samples,
  which only a change of the lane's function could stop. The tree, repair and
  sizing settings moved the logic power by 0.1 to 0.4 mW either way. The best
  figure of any layout was 17.92 mW (run R2), with hold at FF of +4.8 ps.
- **Cell area and placed cells.** Repair of failing paths alone saved about
  3,300 cells against the flow's own repair. The 28 gates and their enables
  add about 250 cells to the synthesized netlist, and 3,122 hold buffers
  remain.
- **Hold buffers.** Most ends that miss the 12 ps margin are direct paths
  between registers, whose delay at FF is about the 10 ps hold uncertainty
  plus the margin, and a lower margin left the routed block under +6 ps at FF
  (run record r41).
- **Register skew.** A skew bound of 20 or 22 ps brought the skew to 15 to
  18 ps for 0.1 to 0.4 mW more logic power, against the power target.
- **SRAM clock lead.** Table 1 leads by 10.4 ps at SS and 6.2 ps at FF. Its
  tap one level higher made it the block's earliest clock sink, and the timing
  views then missed the port hold budgets (section 16.2). Hold into every SRAM
  input passes at FF in sign-off.
- **SLVT share.** Repair of failing paths alone closes setup at 800 ps with
  SLVT on those paths (20.5% of the cells, within the 25% of section 9). The
  flow's own repair kept 4 to 6% SLVT but added about 3,300 cells, and the
  repair tool's power recovery found no path with slack to spend.

17 Compact derivative (release 4.0)
===================================

Release 4.0 is release 3.0 in a smaller outline, for a chip that carries its
eight slices in less area. The RTL, testbench and model are those of 3.0, and
so are the six macros, the ports on their edges in the pin order of release
1.1, the ID version 0x30, the 16 scan chains, the 490 spares and the two
grades. Only the layout differs. It is built by ``make LAYOUT=compact`` in
``build/compact`` from the netlist of 3.0, with the settings of
``flow/settings_compact.tcl`` on top of the base's, and signed off by
``signoff/echo_slice_compact.toml`` (``echo_slice-compact``, 941 ps) and
``signoff/echo_slice_compact_1250.toml`` (``echo_slice-compact-1250``, 800
ps). Its views went to ``handoff/4.0``. ``make release-3.0`` and ``make
release-4.0`` rebuild releases 3.0 and 4.0 from their commit, e2af36d, and
compare the GDS with that of runs r44 and r52. The plan and its review are in
the document
"echo_slice design review", section 8.

17.1 Outline
------------

The die area is at most 85% of the frozen outline, 22,824 um2. The outline
keeps the derivation of section 6: a core aspect of 1.3, a core height that is
a whole number of 2.16 um (eight rows), and a margin of 2.16 um. The largest
such outline within the bound has a core of 59 x 2.16 = 127.440 um by 1.3 x
127.440 = 165.672 um (3,068 sites), and a die of 169.992 x 131.760 um (22,398
um2). It is frozen in ``signoff/outline_compact.txt`` and never grows.

The requirements start the base at 48% of its core. The derivative departs
from that on purpose, since die cost is its reason: 3.0's netlist, with scan
twins, taps and macros, takes 12,210 um2, which is 57.8% of the compact core,
and 48% would need more core than the whole die bound. The 48% holds for the
base and its releases. The derivative's floorplan check holds it to its own
setting of 58% (``make compact-floorplan-check``), and fails it against the
base's (``make compact-floorplan-check-cross``).

17.2 Floorplan
--------------

The arrangement of section 6 is kept, because the data flow is unchanged.
Every place is derived from the outline by the same scripts, and the table
below gives the result.

===================================== ======================= =======================
Region                                3.0                     Compact
===================================== ======================= =======================
Die                                   185.544 x 144.720 um    169.992 x 131.760 um
Core                                  181.224 x 140.400 um    165.672 x 127.440 um
Replicas (x)                          2.16 and 166.664 um     2.16 and 151.112 um
Table 0, table 1 (x)                  35.245, 71.965 um       26.798, 63.518 um
List, counts (x)                      96.861, 133.581 um      85.612, 122.332 um
North macros (y)                      100.560 to 142.560 um   87.600 to 129.600 um
Logic between the replicas' halos     143.8 um                128.2 um
West edge above replica 0's halo      54.4 um                 41.4 um
Space east of the counts              41.4 um                 37.1 um
Starting utilization                  47.5%                   57.1%
===================================== ======================= =======================

The channel shares of the compact (0.31 and 0.665 of the core width) keep
both 20 um channels whole and leave 37.1 um east of the counts. With 34.7 um
there, global routing filled the corner below the counts, where the register
port's wires pass to its pins, to 112 to 116% in every trial (run record
r50). Between table 1 and the list 1.4 um of row is left between the halos,
which holds no spare group, so row pieces under 3 um are dropped there.

Each pin keeps its edge, layer and the order of release 1.1 on its edge.
The pins of the frozen table move with the features that they serve: on the
west and east edges with the replica tops (they keep their heights), on the
north edge with the edges of the four north macros (the stream pins keep
their place over the ingest channel, the register port its distance east of
the counts, and the chirp strobe stays in the gap between table 1 and the
list, within 1.4 um of the die centre), and on the south edge between the
replicas' halos, where the scan pins spread in proportion. A stretch that
only moves does so by a whole number of 0.192 um, a common multiple of the
pin layers' track pitches, rounded down, so that no pin leaves its track; a
stretch that shrinks puts each pin on the nearest track of its layer. The
floorplan stops if an edge's order or a layer's least spacing changes, and
sign-off's frozen check compares ports and pin order with release 1.1.

17.3 Power grid and bump phase
------------------------------

The chip's bumps lie on a 50 um lattice. The integration notes put the rows on
the M8 straps, at y = 25 um and every 50 um above, in both outlines. Along x
the slices of a row sit at the chip's own pitch, so each slice sees another
phase of the bump columns. The drop is therefore judged at the worst phase:
``make drop-phases`` runs the power and drop checks at 800 ps for each phase
from 0 to 45 um in 5 um steps and writes the points of the worst into the
layout's feed file (``signoff/echo_slice.feed.toml`` and
``signoff/echo_slice_compact.feed.toml``), which both of its configurations
include. On the compact die a phase of 20 um or more leaves three columns,
and on 3.0's a phase of 40 um or more.

The compact grid was designed again with a drop run on each candidate (run
record r50). The table below gives what differs from 3.0's grid.

============== ========================================= =========================================
Layer          3.0                                       Compact
============== ========================================= =========================================
M6 straps      0.416 um wide, 2.88 um pitch              0.624 um wide, 2.88 um pitch
M7 straps      0.544 um wide, under the M9 straps        0.640 um wide (the deck's largest)
M8 straps      2 um wide, a pair every 12.5 um           2 um wide, a pair every 6.25 um, the same
                                                         pairs on the bump rows
V5 arrays      2 x 2 cuts at each M5 to M6 crossing      2 x 4 cuts
============== ========================================= =========================================

Wider M7 straps break the deck's width limit of 0.64 um, wider M6 straps
(0.832 um) overflowed global routing, and every further via cut adds stock
AUX.2 markers against the budget of 60,000. Full arrays at the M5 to M6
crossings took the drop at the worst phase to 1.053% and the markers to
82,000, and fewer cuts between M7 and M8 or M9, which would have made room for
them, raised the drop to 1.228%.

17.4 Clock tree and SRAM taps
-----------------------------

The compact taps every SRAM's clock two levels above the leaf of its nearest
registers. Table 0 three levels up, as in 3.0, put its clock about 24 ps
before any register at FF in this outline, and the timing views then missed
the port hold budgets of the sample, stream, strobe and scan inputs by 9 to
18 ps (run record r49). What the SRAM lead protects is held directly: routed
hold at FF into every SRAM input is at least +6 ps (``make derivative``), and
the lead is reported. The tree builder's skew bound is 45 ps, the figure that
it reports as leaving room for legalization and routing. At 25 ps it added up
to 200 balancing buffers in this outline, about 0.5 mW at 800 ps.

17.5 Placement
--------------

The placement density is 0.68. At 3.0's 0.60, which sits near the compact's
utilization, the cells spread over the whole core and the global routes grew
to 400,000 um against 378,000 um in 3.0; at 0.68 they are 382,000 um, and
0.76 overflowed.

17.6 Targets and results
------------------------

The table below gives each target of release 4.0 with 3.0's figure (run r44,
and run r51 for the drop at the worst phase) and the figure of the clean run
r52, at 941 ps and 800 ps where the two differ. Eight of the nine are met.

=================================== ================ ================ ================= ====
Figure                              3.0              Target           4.0 (r52)         Met
=================================== ================ ================ ================= ====
Die area                            26,852 um2       22,824 um2       22,398 um2        yes
Setup and hold, SS and FF           met              met              met               yes
Routed hold at FF, SRAM inputs      +10.2 ps         +6 ps            +10.4, +15.3 ps   yes
Global-route overflow, violations   0, 0             0, 0             0, 0              yes
Drop at 800 ps, worst phase         1.154, 1.202%    1.0%             1.077, 1.150%     no
Sign-off power                      52.02, 58.27 mW  52.1, 58.3 mW    51.98, 58.21 mW   yes
Stock AUX.2 markers, default draw   44,688           60,000           51,767            yes
Port budgets of the own views       met              met              met               yes
Spares                              27.2 um          30 um            27.2 um           yes
=================================== ================ ================ ================= ====

The targets of the mission hold at both grades: setup +145.1 ps at 941 ps and
+4.1 ps at 800 ps at SS, hold +10.4 ps at FF, SLVT 12.0% of the cells, signal
routing on M2 to M7, the latency and sort goals, no judged DRC marker and
LVS. The drop at the worst phase is limited by the deck's M7 width of
0.64 um, by global routing with M6 straps wider than 0.624 um, and by the
marker budget, which full arrays at the M5 to M6 crossings exceed (section
17.3). Its worst point is at the input buffers of the west edge, 45 um from
the nearest column.

The SRAM clock lead of the compact is 8.9 ps at SS and 2.4 ps at FF, at table
1, and hold into every SRAM input at FF is +15.3 ps (``make derivative``).

18 Releases 3.1 and 4.1
=======================

Release 3.1 corrects the end of a sort in the RTL and derates the checks of
the SRAM views, and takes both into the routed layouts of 3.0 and 4.0 by an
ECO. Release 3.1 is the base layout and release 4.1 the compact derivative.
Outlines, pins, macros, grids, scan chains and spares are those of 3.0 and
4.0, and so are the abstracts. The ID version is 0x31 in both.

18.1 RTL change
---------------

The table below lists the change. No register is added.

============ ====================================================================
Unit         Change
============ ====================================================================
range_sort   The sorter counts as idle from the first cycle in which its set waits
             (``sort_done``: FINISH with ``set_loaded``, or with no set awaited).
             ``sort_busy`` is 0 from that cycle, and a table that ends in it starts
             the sort timer in the same cycle in which the previous timed table's
             time is stored. FINISH still turns into IDLE at the next edge, where
             a waiting table is taken as before, so no sort takes longer or
             shorter.
id_version   0x31.
============ ====================================================================

SORT_CYCLES and SCENE_STATUS[1] now follow the document "echo_slice
interface" (section 4.4): a table whose ``scat_last`` is accepted in the
first cycle in which the previous set waits is timed, and SCENE_STATUS[1:0]
never reads 3 unless a set waited before the sort ended.

18.2 Constraints
----------------

The 10% derate of the SRAM views (section 2) reaches their setup and hold
checks through ``set_timing_derate -cell_check``, late for setup and early for
hold, so the 50 ps of each check in the kit's views counts as 55 ps at SS and
FF. ``cfg_clk`` is timed at 10 ns at both grades.

18.3 Layout
-----------

Stage 10 reads the database of the ECO stage of 3.0 or 4.0, which ``make
release-3.0-layout`` and ``make release-4.0-layout`` build from commit
e2af36d. The version bit that changes gets a tie cell of the other kind, of
its own name, at the place of the old one. The synthesized netlist of 3.1 is
then taken into the layout with every cell and wire that still serves kept in
place. That netlist first gets the layout's scan twins, scan links, chain
ends and spares, which the synthesized netlist lacks, so that only the
changed function differs. In each layout one cell is removed, four are added
and four pins of kept cells move, and detailed routing of the touched nets
leaves no violation. The ECO stage on extracted wires (stage 11) and the
finish follow as in 3.0 and 4.0.

A new layout of the 3.1 netlist drew 0.18 and 0.20 mW more than 4.0 in the
compact outline, over its power goal, and its global route needed a smaller
reserve (run record r55). ``LAYOUT_FROM=netlist`` builds such a layout.


18.4 Results
------------

The table below gives the figures of the clean run r56 that the change
moves, at 941 ps and 800 ps where they differ. Every other figure of sections
16.4 and 17.6 holds for 3.1 and 4.1.

=================================== ================= ================= ================= =================
Figure                              3.0 (r44)         3.1 (r56)         4.0 (r52)         4.1 (r56)
=================================== ================= ================= ================= =================
Sign-off                            OPEN, OPEN        OPEN, OPEN        PASS, PASS        PASS, PASS
Power                               52.02, 58.27 mW   52.02, 58.27 mW   51.98, 58.21 mW   51.98, 58.21 mW
Setup WNS at SS                     +149.2, +8.2 ps   +149.2, +8.2 ps   +145.1, +4.1 ps   +145.1, +4.1 ps
Hold WNS at FF                      +10.2 ps          +6.2 ps           +10.4 ps          +9.6 ps
Hold into the SRAM inputs at FF     not measured      not measured      +15.3 ps          +10.3 ps
Placed cells                        45,801            45,804            46,885            46,888
=================================== ================= ================= ================= =================

Hold falls by up to 5 ps, the 10% of the SRAM hold checks, and stays at or
above the block's 6 ps at FF. The final netlists of both layouts are proved
equal to the RTL of 3.1 (``make equiv-final``).
