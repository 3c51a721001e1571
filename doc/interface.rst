..
   ============================================================================
   interface.rst
   Ports, registers and cycle-level behaviour of echo_slice
   ============================================================================

=================================
echo_slice interface
=================================

The echo synthesizer slice takes the radar's captured chirp, delays it, rotates
and scales it once for each active scatterer, and adds the results into eight
antenna channels on top of the channel sums of the upstream slice. This document
states what is seen at the ports and in the registers, cycle by cycle, fully
enough to verify the block from it. Arithmetic is given in section 5 and the
tap switch in section 6.

1 Conventions
=============

All numbers are two's complement unless a field is called unsigned. A cycle is
one period of ``clk`` unless ``cfg_clk`` is named. "Cycle t" is the clock period
that ends with the rising edge at which the block samples its inputs, so an
input that is high in cycle t is acted on at the end of cycle t. An output
"in cycle t" is stable during cycle t.

Sample n is the n-th sample taken from ``rx_i`` and ``rx_q`` after the cadence
starts (section 3.1). Its port cycle is written rx(n), and rx(n) = rx(0) + 2n.

2 Ports
=======

The table below lists every port. Budgets are those of the specification and
count from the mean clock arrival at the registers.

=================== ===== ===== ======= ============ =================================
Port                Dir   Width Clock   Edge         Function
=================== ===== ===== ======= ============ =================================
clk                 in    1             south        core clock, 941 ps
rst_n               in    1             south        core reset, active low
cfg_clk             in    1             north-east   configuration clock, 10 ns
cfg_rst_n           in    1             north-east   configuration reset, active low
rx_valid            in    1     clk     west         sample strobe
rx_i, rx_q          in    16    clk     west         captured chirp sample
casc_in_valid       in    1     clk     west         upstream beat valid
casc_in_data        in    256   clk     west         upstream channel sums
casc_out_valid      out   1     clk     east         downstream beat valid
casc_out_data       out   256   clk     east         channel sums to the next slice
scat_valid          in    1     clk     north        scatterer record valid
scat_last           in    1     clk     north        last record of a table
scat_data           in    64    clk     north        scatterer record
scat_ready          out   1     clk     north        record accepted when high
chirp_strobe        in    1     clk     north        start of a chirp, one cycle
csr_req             in    1     cfg_clk north-east   register request
csr_we              in    1     cfg_clk north-east   write when high
csr_addr            in    10    cfg_clk north-east   word address
csr_wdata           in    32    cfg_clk north-east   write data
csr_ack             out   1     cfg_clk north-east   one-cycle acknowledge
csr_rdata           out   32    cfg_clk north-east   read data, valid with csr_ack
scan_en             in    1     both    south        scan shift enable, 0 in use
scan_in             in    16    both    south        scan chain inputs
scan_out            out   16    both    south        scan chain outputs
=================== ===== ===== ======= ============ =================================

Channel c of a cascade bus occupies bits [32c+15:32c] (I) and [32c+31:32c+16]
(Q). Before scan insertion ``scan_out`` is tied low. ``scan_en`` must be 0 in
functional use.

3 Sample path
=============

3.1 Cadence
-----------

The slice takes one sample every second cycle. After each core reset and its
initialization (section 7.1), the first cycle in which ``rx_valid`` is 1 gives
sample 0, and from then on a sample is taken in every second cycle, whatever
``rx_valid`` says. A sample cycle in which ``rx_valid`` is 0 stores zero (I = Q =
0). A running cadence ignores ``rx_valid`` in the cycles between sample cycles,
and it is only set again by a core reset.

From release 2.1, ``rx_valid`` of the head slice (CTRL.HEAD = 1) must be 0 in
every cycle between sample cycles, so it is 1 only in cycles of one parity. It
is the phase reference of the chain. A head slice that is reset alone restarts
its cadence on its first ``rx_valid``, and a 1 between sample cycles would put
every downstream slice off phase. Each other slice receives its sample input
four cycles after its upstream neighbour (section 3.3), so its ``rx_valid``
keeps the same parity.

In a slice with CTRL.HEAD = 0, a cycle in which ``rx_valid`` is 1 starts the
cadence only if ``casc_in_valid`` was 0 in the cycle before. In a running chain
the upstream beats arrive every second cycle on the sample phase (section
3.3), so a slice that is reset alone takes up the phase of its upstream
neighbour even where ``rx_valid`` is also high between sample cycles. Before
the upstream slice sends beats, the first ``rx_valid`` starts the cadence as
above, so after a reset of the whole chain the phase of every slice comes from
the parity of its own ``rx_valid``. Until its upstream neighbour sends beats,
``rx_valid`` of a slice with CTRL.HEAD = 0 must therefore be 0 between sample
cycles, as in the head slice. A 1 there can start the cadence off phase, and
the slice's contributions are then lost until its next core reset.

Samples 4w to 4w+3 form word w of the delay line, which holds the latest 256
words (1,024 samples).

3.2 Output
----------

The slice's local contribution to output sample n of channel c is the sum, over
the active lanes assigned to channel c, of each lane's rendered sample (section
5). The local contribution reaches ``casc_out_data`` in cycle rx(n) + 26 for
every lane and every delay. With delay d, output sample n renders input sample
n - d; samples before sample 0 are zero. The sample latency at delay 0 is
therefore 26 cycles.

3.3 Cascade
-----------

A beat on ``casc_in_data`` with ``casc_in_valid`` high in cycle t leaves on
``casc_out_data`` in cycle t + 4 with ``casc_out_valid`` high. Each of its 16
values is the saturated sum of the upstream value and the local contribution
that is due in cycle t + 4 (section 3.2). The chip delivers the sample input
of each slice exactly four cycles after that of its upstream neighbour, so a
beat carrying upstream sample n meets the local contribution of the same
sample.

A beat that arrives off the sample phase, so that no local contribution is due
in cycle t + 4, leaves as the saturated upstream value alone. In a slice with
CTRL.HEAD = 0, ``casc_out_valid`` is 1 only for upstream beats, and a local
contribution that is due in any other cycle is dropped.

In the head slice (CTRL.HEAD = 1) ``casc_in_valid`` and ``casc_in_data`` are
ignored, and ``casc_out_valid`` is high in cycle rx(n) + 26 for every sample n,
carrying the local contribution alone (saturated to 16 bits).

In every cycle in which ``casc_out_valid`` is 0, ``casc_out_data`` is 0. While
the core is in reset or initializing, ``casc_out_valid`` is 0. A slice with
CTRL.ENABLE = 0 contributes zero but still passes the cascade through.

4 Scatterer tables
==================

4.1 Record
----------

Each record is 64 bits. Its range bin is delay / 4 (bits 9:2), which is also
the delay-line word that it reads.

======= ============= =============================================================
Bits    Field         Meaning
======= ============= =============================================================
9:0     DELAY         delay in samples, 0 to 1,023
12:10   CHANNEL       antenna channel, 0 to 7
18:13   MANTISSA      amplitude mantissa, unsigned
22:19   SHIFT         amplitude shift, unsigned, 0 to 15
46:23   INCREMENT     phase increment per sample, 24 bits
62:47   START_PHASE   start phase, loaded into accumulator bits 23:8
63      reserved      written 0, ignored
======= ============= =============================================================

4.2 Stream handshake
--------------------

A record is accepted at the end of every cycle in which ``scat_valid`` and
``scat_ready`` are both 1. ``scat_ready`` comes from a register. It is 0 in
every cycle in which the core reset acts and during the initialization after
it. It falls one cycle after both table buffers are taken (one waiting for or
in the count and place passes of the sorter, the other holding a complete
table), and stays 0 until a buffer frees. A record accepted in the cycle in which
both buffers are taken waits in the port register until a buffer frees, and
is then written to it. The sender may raise ``scat_valid`` at any time and
must hold the record until it is accepted.

4.3 Tables
----------

A table is the sequence of accepted records up to and including the record that
carries ``scat_last``. It holds at most 256 records. Records from the 257th up
to the one with ``scat_last`` are discarded and each adds one to
OVERFLOW_COUNT; the first 256 form the table. A complete table goes to the
sorter. While the sorter works on one table, the other buffer fills.

A chirp strobe that finds a table open (at least one record accepted, no
``scat_last`` yet) closes it as incomplete: the table is discarded and
INCOMPLETE_COUNT adds one. The records that follow, up to and including the
next record with ``scat_last``, are discarded too, because they are the rest of
the interrupted table, and add nothing to OVERFLOW_COUNT. The next table
starts with the record after that. A strobe that arrives while those records
are being discarded finds no table open and is not counted.

From release 2.1, a core reset that finds a table open, or finds the rest of
one being discarded, leaves the slice discarding in the same way after its
initialization, up to and including the next record with ``scat_last``.
INCOMPLETE_COUNT is cleared by the reset and does not count the table. The
last record that can be accepted before a reset is the one accepted at the
end of the cycle before the reset acts. It belongs to the table that the
reset finds, so it is discarded with that table, and if it is the first record
of a table without ``scat_last``, the rest of that table is discarded too. No
record is accepted in a cycle in which the reset acts. A core reset that sees
the configuration side in reset too starts with no table open and nothing to
discard (section 7.1). In release 2.0 the records after a core reset always
started a new table. In release 2.1 ``scat_ready`` was still 1 in the reset's
first cycle, and a record accepted there was handled as the last one before
the reset is now.

A record accepted in the same cycle as a chirp strobe at the port counts as
accepted before the strobe.

An empty scene is loaded by writing TABLE_CMD.EMPTY (section 8), which makes a
finished set with no taps.

4.4 Sorting, selection and allocation
-------------------------------------

The sorter orders a table by range bin, ascending; records in one bin keep their
arrival order. It then passes the records in that order, one a cycle, to the
top-K queue, which keeps the LANES records with the largest gain, where gain is
MANTISSA shifted left by (15 - SHIFT). Of records with equal gain the one that
came first in range order is kept. Records whose CHANNEL is disabled in CHAN_EN
at the time of selection are dropped. Each record that is dropped, rejected or
evicted adds one to DROP_COUNT. Every kept record has a lane and a read slot, so
no kept tap is ever dropped for lack of a slot.

The kept records form a finished set. The strongest goes to lane 0, the next to
lane 1, and so on; with ties, the earlier in range order takes the lower lane.
Lanes beyond the set's size are idle and contribute zero.

A finished set waits for the next chirp strobe. A newer finished set (from a
later table or from TABLE_CMD.EMPTY) replaces one that is still waiting, and
REPLACED_COUNT adds one. An empty set and a sorted set that are finished in
the same cycle are taken in that order: the sorted set waits, and REPLACED_COUNT
adds one for the empty set and one more if a set was waiting before. The scene
processor should therefore send a chirp's table only after the preceding
strobe.

A strobe that arrives T_sort or more cycles after the cycle in which a table's
``scat_last`` record was accepted finds its set waiting, where T_sort is at
most 2,048 for every table size, provided the sorter was idle when that
``scat_last`` was accepted. A strobe T_sort - 1 cycles after it finds no set
waiting. SORT_CYCLES reports T_sort for the last table whose sort started with
the sorter idle.

The sorter is busy from the cycle in which it takes a table until the cycle
before that table's set starts waiting, whatever strobes come meanwhile. A
table whose ``scat_last`` is accepted while the sorter is busy, or while
another complete table waits for the sorter, is sorted as soon as the sorter
is idle and is not timed. Its set waits no later than T_sort cycles after
the first cycle in which the previous set waits. A table whose ``scat_last``
is accepted in the first cycle in which the previous set is waiting is
therefore timed, and one accepted in the cycle before is not.

5 Rendering arithmetic
======================

Each active lane renders its tap on every output sample. For output sample n of
a lane with delay d, let x = (I, Q) be input sample n - d, and let k count the
lane's output samples since its tap took effect (section 6), starting at 0.

Phase. The lane's 24-bit accumulator holds phase(k) = START_PHASE * 256 +
k * INCREMENT, modulo 2^24. The table index p is phase(k) bits 23:14.

Sine table. T[i] = round(2047 * sin(2 * pi * (i + 0.5) / 1024)) for i = 0 to 255,
rounded to the nearest integer. With quadrant q = p[9:8] and i = p[7:0], sin(p)
is T[i], T[255-i], -T[i] and -T[255-i] for q = 0, 1, 2 and 3. cos(p) is
sin((p + 256) mod 1024). The table is generated by a script that is committed
with it.

Rotation. Each product of a 16-bit sample and a 12-bit sine value is rounded
half up to 16 bits: r(a, b) = (a * b + 1024) >> 11, with an arithmetic shift.

- I' = r(I, cos(p)) - r(Q, sin(p))
- Q' = r(I, sin(p)) + r(Q, cos(p))

I' and Q' are carried at 17 bits, since their magnitude can reach 46,341.

Amplitude. With mantissa m and shift s, each of I' and Q' becomes
y = sat16((x' * m + 2^(5+s)) >> (6+s)), with an arithmetic shift, where sat16
limits to -32,768 and 32,767. The gain is thus m / 64 * 2^-s.

Channel sum. For each channel and each of I and Q, the local contribution L is
the exact sum of the rendered samples of the lanes on that channel (up to 19
bits). The output is sat16(L + U), with U the upstream value, or 0 in the head
slice. Every value on ``casc_out_data`` that is limited adds one to
SATURATION_COUNT. The limit inside a lane (sat16 of the amplitude step) is not
counted.

6 Tap switch
============

At a chirp strobe the waiting set, if there is one, becomes the active set. Let
the strobe be high at the port in cycle t_s, and let w be the first word whose
last sample 4w+3 is taken in a cycle after t_s. Then:

- output samples up to 4w-1 are rendered by the old set;
- output samples 4w to 4w+3 receive nothing from any lane;
- from output sample 4w+4 on, the new set renders, and each lane's k is 0 at
  output sample 4w+4, so its phase starts at START_PHASE * 256.

If no set is waiting, the old set stays active, its phases run on, and
NOT_READY_COUNT adds one. A strobe before the cadence has started (section 3.1)
takes the waiting set at once: SCENE_STATUS bit 0 falls, and a set finished
later waits for the next strobe. Only the switch waits for the cadence, and w
is then 0. Of several strobes before the cadence starts, the last that finds a
set waiting decides the set. Strobes must be at least 32 cycles
apart. After a core reset no set is active and every lane is idle.

7 Resets
========

7.1 Core reset (rst_n)
----------------------

``rst_n`` is asynchronous at the pin and passes a two-flip-flop synchronizer
and one more register in the core. The reset acts from the second clock edge
after the first edge that samples ``rst_n`` low, that is two to three cycles
after ``rst_n`` falls, and ends at the second edge after the first edge that
samples it high again. Every low pulse of ``rst_n`` that spans a clock edge
gives at least one cycle of reset. While the reset acts, and during the
initialization that follows, ``scat_ready`` is 0 and the sample input and
cascade input are ignored. ``casc_out_valid`` is 0 from the reset's second
cycle on, and in its first cycle it carries the beat that was due, if there
was one. ``scat_ready`` is taken from
the synchronizer ahead of the last register, so it falls at the same edge as
the reset begins to act (section 4.3 for the last record accepted before it).
Release 2.1 had no third register: its reset acted one cycle earlier, and
``scat_ready`` fell one cycle after it.

A core reset clears the active and waiting sets, discards both table buffers
and any open table, stops the sorter, clears CTRL.ENABLE, returns CHAN_EN to
0xFF and clears every counter. What it does to CTRL.HEAD and to the rest of an
open table depends on whether the core sees the configuration side in reset in
any cycle in which its own reset acts. The table below gives both cases. In
release 2.0 every core reset gave the outcome of the last column.

==================================== ============================== ==============================
State                                Core reset alone               Configuration side also in
                                     (from release 2.1)             reset, as at power-up
==================================== ============================== ==============================
CTRL.HEAD                            kept                           0
Open table or rest being discarded   rest discarded up to and       no table open, nothing
                                     including the next             discarded
                                     ``scat_last``
                                     (section 4.3)
==================================== ============================== ==============================

After the reset ends, an initialization of 256 cycles writes zero to every word
of the counts memory and of both delay-line replicas. The first cycle after it
is still ignored at the ports, apart from ``chirp_strobe``, which is taken in
every cycle in which the reset does not act, the initialization and the cycle
after it included. From the cycle after that, in which
``scat_ready`` rises, records, samples and cascade beats count, and the sample
cadence waits for ``rx_valid`` (section 3.1). The configuration side is not
reset by ``rst_n``.

7.2 Configuration reset (cfg_rst_n)
-----------------------------------

``cfg_rst_n`` is synchronized in the configuration domain by two flip-flops, so
it takes effect two or three ``cfg_clk`` cycles after it falls. It returns the register port and the configuration side of the clock-domain
crossing to idle. An access in progress is abandoned and gets no acknowledge. A
write that was abandoned may or may not have taken effect in the core, and it
takes effect at most once. No command is created or repeated by the reset. The
core keeps rendering with its registers as they were, and its counters keep
counting. STATUS.ACCESS_IN_RESET is cleared.

``cfg_rst_n`` must stay low for at least three ``cfg_clk`` cycles. The port
takes a request only if it has seen ``csr_req`` low in at least one
``cfg_clk`` cycle since it last started an access, in reset or not. A request
held high through the whole reset is therefore taken as the abandoned access:
the port starts no access for it until ``csr_req`` has been low, so an
abandoned command is never repeated. A master that lowers ``csr_req`` for at
least one cycle while ``cfg_rst_n`` is low can raise a request in the first
``cfg_clk`` cycle after the configuration reset ends, and it is accepted and
acknowledged.

7.3 The crossing under one-domain resets
----------------------------------------

Commands cross from the configuration side to the core as a request toggle
with held data, and come back as an acknowledge toggle with held read data.
On a reset of either domain both ends of the crossing close: the configuration
side clears its request toggle and the core its acknowledge toggle to 0, and
neither acts on the other until it has seen the far side's reset end. The
core's last-seen value follows the request toggle while its end is closed, so
it is 0 when the core reopens. A request that reaches a closed core is not
executed. The core's reset state is seen by the
configuration side for at least the 256 cycles of initialization, and the
configuration side's for at least two ``cfg_clk`` cycles, which is long enough
for each synchronizer to settle.

7.4 Power-up
------------

From release 2.1, ``rst_n`` and ``cfg_rst_n`` must be asserted together at
power-up, with both clocks running, and both must be low at the same time for
at least five ``cfg_clk`` cycles. The core reset then sees the configuration
side in reset, so it clears CTRL.HEAD and starts the table intake with no
table open (section 7.1).

The configuration side's reset reaches the core through two synchronizer
flip-flops and one more register in the ``cfg_clk`` domain and two
synchronizer flip-flops in the core. The core's registers therefore see it at
most three ``cfg_clk`` cycles and three cycles after ``cfg_rst_n`` falls, and
the core reset acts for at least two cycles after ``rst_n`` rises. The overlap
needed is three ``cfg_clk`` cycles and one cycle, less than four ``cfg_clk``
cycles, and the fifth is margin.

7.5 Resets that overlap in part
-------------------------------

A core reset clears CTRL.HEAD and starts the intake with no table open if it
acts in a cycle in which the core sees the configuration side in reset. With
r the ratio of the ``cfg_clk`` period to the ``clk`` period, the core sees
the configuration side in reset from more than 2r + 1 and at most 3r + 3
cycles after ``cfg_rst_n`` falls, until more than 4r and at most 5r + 2
cycles after it rises. Its own reset acts as section 7.1 gives. Where the two
spans overlap for every placement within these bounds, HEAD is cleared; where
they overlap for none, it is kept; otherwise it may read either value. A
table that is open while the outcome is undecided may likewise be discarded
to its ``scat_last`` or not, so the scene processor should not send records
while the resets overlap in part.

The table below gives the bounds at 941 ps with ``cfg_clk`` at 10 ns, as
the testbench's model applies them (each widened by one cycle). N counts
cycles of ``clk``.

======================================= ============= ============= ============
Order                                   HEAD cleared  either value  HEAD kept
======================================= ============= ============= ============
``rst_n`` falls N cycles after          N up to 38    N from 39     N from 54
``cfg_rst_n`` rises                                   to 53
``cfg_rst_n`` falls N cycles before     N from 34     N from 20     N up to 19
the first edge that samples ``rst_n``                 to 33
high
======================================= ============= ============= ============

8 Register port
===============

8.1 Handshake
-------------

The master raises ``csr_req`` with ``csr_we``, ``csr_addr`` and ``csr_wdata``
and holds all four until it sees ``csr_ack`` high. ``csr_ack`` is high for
exactly one ``cfg_clk`` cycle per access. For a read, ``csr_rdata`` carries the
data in that cycle, and it is 0 in every other cycle. The master lowers
``csr_req`` after the acknowledge. The port starts a new access only after it
has seen ``csr_req`` low for at least one cycle, so a request held high over an
acknowledge is not taken twice.

An access starts in the first cycle in which the port is idle and sees
``csr_req`` high. Registers of the configuration side (ID, STATUS) are
acknowledged in the next cycle. Registers of the core are acknowledged after
the crossing, between 3 and 12 ``cfg_clk`` cycles after the access starts.

While STATUS.CORE_IN_RESET is 1, the configuration side answers core registers
itself: a read returns 0, a write is dropped, and STATUS.ACCESS_IN_RESET is
set. An access that is waiting on the crossing when the core enters reset is
answered in the same way, once. Such a write may still have reached the core
up to about 20 cycles before its reset acted. Since CTRL.HEAD is kept through a core reset of
the slice alone (section 7.1), a CTRL write answered with ACCESS_IN_RESET may
have set CTRL.HEAD to the written value. The master must therefore write CTRL
again once CORE_IN_RESET reads 0. It must do so in any case, because the
reset cleared CTRL.ENABLE. CORE_IN_RESET is the core's reset state, from
the reset taking effect to the end of the initialization, seen through a
synchronizer 1 ``clk`` cycle and 2 to 3 ``cfg_clk`` cycles late. For that short
time after ``scat_ready`` rises, core registers are still answered by the
configuration side, so a master that starts a core access after a core reset
first reads CORE_IN_RESET as 0.

Accesses to unused addresses are answered by the configuration side in the
next cycle: they read 0, ignore writes and never set STATUS.ACCESS_IN_RESET. A
strobe during the initialization after a core reset is processed like any
other, so it can add to NOT_READY_COUNT.

8.2 Registers
-------------

The table below lists the registers. Counters are 16 bits wide, stop at 65,535,
and are cleared by a write of any value to their address. Each counter sits in
the core domain. Bits outside the listed fields read 0 and ignore writes.

======= ================= ===== ======= =============================================
Address Name              Side  Access  Fields (reset value)
======= ================= ===== ======= =============================================
0x000   ID                cfg   RO      31:16 0xEC51, 15:8 version, 7:0 LANES
0x001   STATUS            cfg   RO/W1C  0 CORE_IN_RESET, 1 ACCESS_IN_RESET (W1C)
0x002   CTRL              core  RW      0 ENABLE (0), 1 HEAD (0, section 7.1)
0x003   CHAN_EN           core  RW      7:0 channel enables (0xFF)
0x004   TABLE_CMD         core  WO      0 EMPTY: write 1 to make an empty finished set,
                                        reads 0
0x005   SCENE_STATUS      core  RO      0 set waiting, 1 sorter busy, 11:8 active
                                        taps, 24:16 records in the last table
0x006   SORT_CYCLES       core  RO      11:0 T_sort of the last timed table (0)
0x010   DROP_COUNT        core  RO/clr  15:0 dropped, rejected or evicted records
0x011   OVERFLOW_COUNT    core  RO/clr  15:0 records beyond the 256th of a table
0x012   INCOMPLETE_COUNT  core  RO/clr  15:0 tables closed by a strobe
0x013   NOT_READY_COUNT   core  RO/clr  15:0 strobes with no set waiting
0x014   REPLACED_COUNT    core  RO/clr  15:0 waiting sets replaced by newer ones
0x015   SATURATION_COUNT  core  RO/clr  15:0 limited output values
======= ================= ===== ======= =============================================

From release 2.1 the version byte of ID gives the release of the RTL, with
the major number in bits 15:12 and the minor number in bits 11:8. Releases 1.0
to 2.0 read 0x01 in this byte, release 2.1 reads 0xEC51_21_08, releases 3.0
and 4.0 read 0xEC51_30_08, and releases 3.1 and 4.1 read 0xEC51_31_08.

A change of CTRL.ENABLE takes effect at an output word boundary within 16
cycles of the write's arrival in the core; samples in that window may be
rendered either way. CHAN_EN is read by the sorter when a record is selected. CTRL.HEAD is set
before the sample cadence starts and is not changed while samples flow. From
release 2.1 it keeps its value through a core reset of the slice alone, so a
head slice that is reset alone resumes its beats after the initialization
without a write (section 7.1).

Apart from a core reset, SORT_CYCLES changes only at the end of a timed
table's sort (section 4.4). A table that is sorted without being timed leaves
it as it was.

SCENE_STATUS[24:16] is set when a table's ``scat_last`` is accepted, and
reads 0 after a core reset.

SCENE_STATUS[11:8] counts the taps of the active set, so it changes only at a
tap switch (section 6) and at a core reset, which sets it to 0. While a strobe
is held before the cadence starts it therefore reads 0, and it takes the size
of the new set at that switch (w = 0).

9 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
resource.

============================================= ===================================================
Case                                          Outcome
============================================= ===================================================
record and strobe in the same cycle           the record counts as before the strobe
scat_last and strobe in the same cycle        the table is complete and goes to the sorter
strobe while the sorter runs                  a waiting set (empty or sorted earlier) becomes
                                              active (section 6), and the set in the sorter
                                              waits for the next strobe. With none waiting
                                              the old set stays and NOT_READY_COUNT adds one.
two finished sets before one strobe           the newer one waits, REPLACED_COUNT adds one
TABLE_CMD.EMPTY while the sorter runs         empty set waits; the sorted set replaces it
TABLE_CMD.EMPTY in the cycle a sort finishes  the sorted set waits; the empty one counts as replaced
request held high over a configuration reset  not taken; no access until csr_req is seen low
counter event and clearing write together     the write wins: the counter reads 0
write of CTRL and a word boundary             order free within the 16-cycle window above
access and core reset                         answered once by the configuration side; a CTRL
                                              write answered so may have set CTRL.HEAD
                                              (section 8.1)
============================================= ===================================================
