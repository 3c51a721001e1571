# echo_slice

`echo_slice` is the echo synthesizer slice of a radar target simulator: one
flat ASAP7 block with six SRAM macros, specified at 1.0625 GHz (941 ps) and
released at a 1.25 GHz grade (800 ps) as well. It delays the radar's captured
chirp in an SRAM delay line, renders up to eight point scatterers (lanes) with
their own delay, Doppler phase and gain, adds them into eight antenna
channels, and adds the result to the channel sums of the upstream slice. A new
scene arrives on a record stream once per chirp, is sorted by range, and its
strongest records take the lanes at the next chirp strobe. The chip chains
eight slices.

## Releases 3.1 and 4.1

![routed layout of release 4.1](doc/layout_compact.png)

The picture is the compact layout of release 4.1, the palette copy that `make
LAYOUT=compact picture-routed` writes, drawn in the clean run r56.

Releases 3.1 and 4.1 are the released layouts of 3.0 (base outline) and 4.0
(compact outline) with one RTL fix and one constraint fix taken in by an ECO.
Both layouts carry the change; 3.0 and 4.0 stay as they were released, and
`make release-3.0` and `make release-4.0` rebuild and sign them off from
commit e2af36d. `make release-4.0` ran in the working tree (run r58): SIGNOFF
PASS at 941 and 800 ps, the lock passed for the clone, and the GDS equals
4.0's byte for byte; its own `make derivative` failed on the drop alone, as in
run r52. `make release-3.0` ran too (run r59): SIGNOFF OPEN on 3.0's goals
at both periods, as in run r44, the lock passed, and the GDS equals that of
run r44 byte for byte; its own `make recovery` failed on 13 of 16 lines, as
before.

| Change | Reason and gain |
|---|---|
| The sorter counts as idle from the first cycle in which its set waits | A table whose `scat_last` was accepted in that cycle was not timed (SORT_CYCLES kept the previous figure), and SCENE_STATUS read 3 (busy and waiting) in that cycle. Both now follow the document "echo_slice interface" (section 4.4); the new testbench part `sort_end` fails on the old sorter and passes on the new one at 941 and 800 ps. |
| ID version 0x31 | The version byte names the RTL release. |
| SRAM setup and hold checks derated by 10% (`-cell_check`) | The derate of the typical-only SRAM views (specification, section 2) had reached their delay arcs alone. Setup and hold are met with it at SS and FF at both grades. |
| ECO on the routed layouts of 3.0 and 4.0 (`flow/10_rtl_eco.tcl`) | One cell removed, four added and four pins moved in each layout, version bit 0 given a TIEHI in place of its TIELO, detailed routing with no violation. A new layout of the compact drew 0.18 and 0.20 mW more, over its power goal (run record r55). |

**Status.** The clean run r56 (`make signoff RECORD=1` from a clean clone
of commit 324e5d6, beside the locked limits) gave **SIGNOFF PASS** for
release 4.1 in both compact configurations (30 checks passed at 941 ps and
30 at 800 ps), and **SIGNOFF OPEN** for release 3.1 on the three goals of
3.0 that stay pending (30 and 27 checks passed), as for 3.0. The GDS are
c4b83449... (3.1) and fc337692... (4.1). The scan shift, four-state reset,
targets, spare and version-cell steps passed on both
layouts. `make derivative` failed on the drop at 800 ps alone (1.077% and
1.150%) and `make recovery` on 13 of its 16 lines, as for 4.0 and 3.0. Both
ECO layouts keep the figures of the layouts they were made from, except hold,
which the SRAM check derate takes down. The release run r57 (`make
signoff-compact RELEASE=1` from a clean clone of commit c38b9a1, which holds
r56's record) gave **SIGNOFF PASS** for 4.1 under the release bars in both
configurations (31 checks passed in each, the record among them), with the
GDS of r56 byte for byte and `make equiv-final` passed.

| Figure | 4.0 (r52) | 4.1 (r56) | 3.0 (r44) | 3.1 (r56) |
|---|---|---|---|---|
| Sign-off verdict at 941 and 800 ps | PASS, PASS | PASS, PASS | OPEN, OPEN | OPEN, OPEN |
| Power at 941 and 800 ps | 51.98, 58.21 mW | 51.98, 58.21 mW | 52.02, 58.27 mW | 52.02, 58.27 mW |
| Setup WNS at SS, 941 and 800 ps | +145.1, +4.1 ps | +145.1, +4.1 ps | +149.2, +8.2 ps | +149.2, +8.2 ps |
| Hold WNS at FF | +10.4 ps | +9.6 ps | +10.2 ps | +6.2 ps |
| Hold into the SRAM inputs at FF | +15.3 ps | +10.3 ps | - | - |
| Placed cells, area without taps | 46,885, 7,431.4 um2 | 46,888, 7,431.6 um2 | 45,801, 7,382.9 um2 | 45,804, 7,383.2 um2 |
| Drop at 800 ps, worst phase, VDD and VSS | 1.077, 1.150% | 1.077, 1.150% | 1.154, 1.202% (r51) | 1.154, 1.202% |
| Global-route overflow, routing violations | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| ID version | 0x30 | 0x31 | 0x30 | 0x31 |

The table above gives the figures of run r56 beside those of the releases
before, at 941 ps and 800 ps where they differ. The hold figures are those
of sign-off; routed hold at FF stays above the 6 ps that the block keeps for
the chip.

### Closed

- The sorter fix at every port where the late idle state showed (SORT_CYCLES
  and SCENE_STATUS[1]), with cases that fail on the old sorter and pass on
  the new one at both periods (run record r55).
- The 10% derate of the SRAM views reaches their setup and hold checks, and
  both are met at SS and FF at both grades, in both layouts.
- The comments on `scan_en` and `cfg_clk` in the constraints and the layout
  scripts, and the override of the `cfg_clk` period that nothing set.
- Release 4.0's GDS rebuilt from commit e2af36d byte for byte (run r55).
- The final netlists of both layouts are proved equal to the RTL of 3.1
  (`make equiv-final`, now a step of `make signoff`), and the RTL of commit
  e2af36d is told apart (`make equiv-final-bad`), in the working tree on
  layouts whose GDS equal those of run r56; run r56 itself predates the
  step.

### Open

- Release 3.1 stays OPEN on the power, logic-power and cell-area goals of
  3.0, since its ECO leaves the layout of 3.0 (`signoff/pending`).
- The drop at 800 ps at the worst bump phase is over the grid's 1% aim in
  both layouts, as in 3.0 and 4.0 (own pending rows).
- Hold at FF is +6.2 ps in 3.1, 0.2 ps over the block's margin of 6 ps; the
  ECO stage on extracted wires read 8.9 ps and repaired nothing.
- The open items of 4.0 and 3.0 below apply to 4.1 and 3.1.
- Release 3.1 had no release run, since the release bars do not accept its
  open goals. No DRC draw beyond the default ran on 3.1 and 4.1.

### Rebuilding

The ECO scripts run on the layout that `make release-3.0-layout` and `make
release-4.0-layout` build from commit e2af36d: `flow/eco_scan_table.tcl`
reads its scan links and spares, `flow/eco_netlist.tcl` puts them into the
netlist of 3.1, and `flow/10_rtl_eco.tcl` takes that netlist in. `make
LAYOUT_FROM=netlist` lays the netlist out anew instead.

## Release 4.0, the compact derivative

Release 4.0's picture was committed at commit 95b88f8; release 4.1 (above)
moves five of its cells.

Release 4.0 is release 3.0 in an outline of 169.992 x 131.760 um (22,398
um2, 83% of 3.0's), for a chip that carries its eight slices in less area. The
RTL, testbench, model, macros, ports, pin order on each edge, scan chains,
spares and ID version (0x30) are 3.0's; only the layout differs. It starts at
57% of its core, not the requirements' 48%, on purpose for die cost
(specification, section 17.1). It is built by `make LAYOUT=compact` from the
same netlist and the same scripts, with `flow/settings_compact.tcl` on top
of the base settings, and its views are in `handoff/4.0`.

**Status.** The clean run r52 (`make signoff-compact RECORD=1` from a clean
clone of commit 95b88f8, beside the locked limits) gave **SIGNOFF PASS** in
both compact configurations (30 checks passed at 941 ps and 30 at 800 ps).
The scan shift, four-state reset, targets, spare and version-cell steps
passed on the compact layout. `make derivative` failed on the drop at 800 ps
alone (1.077% and 1.150% at the worst bump phase, against 1.0%), which stands
in `signoff/pending` as the project's own row. The release run r53 (`make
signoff-compact RELEASE=1` from a clean clone of commit 8f9eae6, which holds
r52's record) gave **SIGNOFF PASS** under the release bars in both
configurations (31 checks passed in each, the record among them), with the
GDS of run r52 byte for byte (47415702...). Release 3.0 was rebuilt in the clean run r51 from the
same scripts: its GDS equals run r44's byte for byte, and its sign-off is
OPEN on its three pending goals, as before. The figures below come from run
r52 for 4.0 and runs r44 and r51 for 3.0.

### What changed and why

| Change | Reason and gain |
|---|---|
| Outline 169.992 x 131.760 um in `signoff/outline_compact.txt` | The largest with core aspect 1.3, a core height of whole 2.16 um steps and a 2.16 um margin within 85% of the frozen outline (specification, section 17.1). |
| Pins of 1.1 mapped to the outline by the macro edges they serve, on track and in order | Same ports on the same edges in 1.1's order; sign-off's frozen check compares ports and pin order with 1.1. |
| M8 pairs every 6.25 um, M6 0.624 um, M7 0.64 um, 2 x 4 cuts at M5 to M6 | Drop at the worst bump phase from 1.48% to 1.15% at 800 ps within 60,000 stock AUX.2 markers (runs r48 and r50). |
| Channel shares 0.31 and 0.665, no row pieces under 3 um | Relieve the corner below the counts for global routing; keep every cell within 30 um of a spare group (reach 35.2 to 27.2 um). |
| Placement density 0.68, tree skew bound 45 ps | Global routes from 400,000 to 382,000 um, and about 200 balancing clock buffers fewer; with the shares, 0.64 mW less at 800 ps than the first compact layout (run r50). |
| Every SRAM tapped two levels up | Table 0 three levels up was the earliest clock sink and broke the port hold budgets of the views by 9 to 18 ps (run r49). |
| Routed repair keeps 7 ps of setup in the compact layout | Sign-off found -3.9 ps at 800 ps on a stream input that the repair saw at +2.6 ps (run r51). |

### Targets and results

| Figure | 3.0 (r44) | 4.0 target | 4.0 (r52) | Met |
|---|---|---|---|---|
| Die area (sign-off goal) | 26,852 um2 | at most 22,824 um2, core aspect 1.3 | 22,398 um2, 1.300 | yes |
| Setup and hold at SS and FF, both grades | met | met | met (setup +4.1 ps at SS at 800 ps) | yes |
| Routed hold at FF, whole block and SRAM inputs | +10.2 ps | at least +6 ps | +10.4 ps, +15.3 ps into the SRAMs | yes |
| Global-route overflow, routing violations | 0, 0 | 0, 0 | 0, 0 | yes |
| Drop at 800 ps, worst bump phase (45 um), VDD and VSS | 1.154%, 1.202% (r51) | at most 1.0% | 1.077%, 1.150% | no |
| Sign-off power at 941 and 800 ps (sign-off goal) | 52.02, 58.27 mW | at most 52.1, 58.3 mW | 51.98, 58.21 mW | yes |
| Stock AUX.2 markers, default draw | 44,688 | at most 60,000 | 51,767 | yes |
| Port budgets from the layout's own views | met | met at both periods | met at both periods | yes |
| Spares | 490, reach 27.2 um | 490, within 30 um | 490, reach 27.2 um | yes |

The mission's targets hold at both grades: signal routing on M2 to M7, SLVT
11.97% (at most 25%), the drop within 2%, the latency and sort goals, no
judged DRC marker in five draws (run r54) and LVS.

### Release 3.0 against release 4.0

3.0's figures come from runs r44 and r51 (same GDS), 4.0's from run r52.
Powers are at 941 ps and 800 ps.

| Figure | 3.0 | 4.0 |
|---|---|---|
| Die and core area | 26,852, 25,444 um2 | 22,398, 21,113 um2 |
| Utilization at start (after the scan swap) and final | 47.5%, 50.1% | 57.1%, 60.5% |
| Signal wire, M2 / M3 / M4 / M5 / M6 / M7 | 56,486 / 71,732 / 77,755 / 25,987 / 48,400 / 9,210 um | 49,458 / 81,103 / 75,188 / 34,471 / 41,697 / 10,894 um |
| Signal wire, total | 289,571 um | 292,811 um |
| Sign-off power | 52.02, 58.27 mW | 51.98, 58.21 mW |
| Logic power (sign-off power less the SRAMs) | 18.04, 21.25 mW | 17.99, 21.19 mW |
| Clock power | 2.95, 3.47 mW | 2.99, 3.52 mW |
| Leakage | 0.91 mW | 0.88 mW |
| Placed standard cells, area without taps | 45,801, 7,382.9 um2 | 46,885, 7,431.4 um2 |
| Hold buffers: scan, SRAM inputs, ports, functional | 449, 190, 723, 1,760 (3,122) | 408, 117, 596, 2,332 (3,453) |
| Register clock skew at SS | 26.2 ps | 23.6 ps |
| Least SRAM clock lead, SS and FF (table 1) | 10.4, 6.2 ps | 8.9, 2.4 ps |
| SLVT share | 20.5% | 12.0% |
| Setup WNS at 941 ps, SS and FF | +149.2, +270.0 ps | +145.1, +272.6 ps |
| Setup WNS at 800 ps, SS and FF | +8.2, +129.0 ps | +4.1, +131.6 ps |
| Hold WNS, SS and FF | +28.6, +10.2 ps | +30.8, +10.4 ps |
| Drop at the worst phase (45 um), 941 ps, VDD and VSS | 1.051%, 1.094% (r51) | 0.951%, 1.018% |
| Drop at the worst phase (45 um), 800 ps, VDD and VSS | 1.154%, 1.202% (r51) | 1.077%, 1.150% |
| Global route, first pass and final overflow | 2,490 tracks over, then 0 | 8,758 tracks over, then 0 (tightest 114% at (85.5, 125.4) um) |

**Logic power by group**, mW at 941 ps and 800 ps (run r43 for 3.0,
`make analysis-4.0` on the build of run r52 for 4.0).

| Group | 3.0 | 4.0 |
|---|---|---|
| Clock network (tree and gated wires) | 2.800, 3.301 | 2.814, 3.316 |
| Clock pins of registers | 3.325, 3.925 | 3.325, 3.925 |
| Clock gates | 0.142, 0.168 | 0.164, 0.193 |
| Registers apart from clock pins | 3.174, 3.734 | 3.051, 3.592 |
| Combinational logic | 6.824, 8.030 | 6.250, 7.360 |
| Repair and port buffers | 1.174, 1.409 | 1.860, 2.199 |
| Hold buffers | 0.370, 0.438 | 0.324, 0.382 |
| Spare cells | 0.093, 0.110 | 0.093, 0.110 |
| Leakage, LVT and SLVT | 0.136, 0.135 | 0.110, 0.110 |
| **Logic power** | **18.039, 21.249** | **17.991, 21.187** |

**Cells and area by class** (the same runs).

| Class | 3.0 cells | 4.0 cells | 3.0 um2 | 4.0 um2 |
|---|---|---|---|---|
| Logic | 29,143 | 29,094 | 3,041.6 | 3,031.0 |
| Registers | 10,040 | 10,040 | 3,660.3 | 3,660.3 |
| Clock gates | 140 | 140 | 40.2 | 41.1 |
| Clock tree | 889 | 836 | 147.4 | 140.2 |
| Setup buffers | 1,272 | 2,120 | 139.7 | 180.8 |
| Slew buffers | 16 | 40 | 1.4 | 5.2 |
| Port buffers | 689 | 672 | 55.4 | 56.4 |
| Hold buffers | 3,122 | 3,453 | 237.2 | 256.6 |
| Spares | 490 | 490 | 59.7 | 59.7 |
| **Standard cells without taps** | **45,801** | **46,885** | **7,382.9** | **7,431.4** |

**Stock DRC markers of the default draw, by rule** (runs r44 and r52; the
draws' windows differ, 57 of 285 on 3.0's die and 48 of 238 on the
compact's).

| Rule | 3.0 | 4.0 |
|---|---|---|
| V4.M5.AUX.2 | 18,102 | 14,903 |
| V5.M6.AUX.2 | 9,625 | 12,861 |
| V6.M7.AUX.2 | 5,062 | 5,031 |
| V7.M8.AUX.2 | 11,899 | 18,972 |
| Other rules | 8,561 | 6,875 |
| Sum | 53,249 | 58,642 |

### Closed

- Both compact configurations sign off (SIGNOFF PASS, run r52), with the
  ports and pin order of 1.1, 490 spares within 27.2 um, the version cells,
  16 scan chains and the four-state reset.
- Findings C1 to C4 of the review of the 4.0 plan have their covers in place
  (design review, section 8): the drop at the worst phase in every
  configuration (C1), the compact's own floorplan check, failing against the
  base's settings (C2), the power goals at 3.0's figures (C3), and hold into
  every SRAM input with the port budgets of the compact's views (C4).
- The compact's power is under 3.0's at both periods (51.98 and 58.21 mW).
- Release 3.0 rebuilt to the GDS of run r44 byte for byte with the flow that
  built both outlines (run r51). From release 3.1 `make release-3.0` and
  `make release-4.0` rebuild both from commit e2af36d and compare their GDS.

### Open

- The drop at 800 ps at the worst bump phase is over the grid's 1% aim in
  both layouts: 1.150% in 4.0 and 1.202% in 3.0, within the limit of 2%. In
  4.0 it is limited by the deck's M7 width, by global routing with wider M6
  and by the marker budget (run r50). Both stand in `signoff/pending` as the
  project's own rows. Release 2.1's and 3.0's earlier figures (0.775% and
  0.871%) are those of one phase, 25 um.
- Release 3.0 stays OPEN on its three goals, and `make recovery` fails 13 of
  its 16 lines, the drop at the worst phase among them.
- The compact's SRAM lead at FF is 2.4 ps (table 1); hold into every SRAM
  input is +15.3 ps at FF. The tree trial of table 0 three levels up could
  not be repeated on the final settings (global route overflowed, run r50).
- Setup at 800 ps keeps +4.1 ps at SS in the compact.
- The SRAM macros have typical views and a stated power only, so their power
  and every figure that rests on it stay estimates.
- The DRC deck draws a sample of windows; five draws ran on the compact GDS.
- The open items of release 3.0 listed below apply to 4.0 as well.

### Rebuilding

    make signoff              # releases 3.1 and 4.1 and their complete sign-offs; RECORD=1, RELEASE=1
    make signoff-compact      # release 4.1 alone (make signoff-base: 3.1 alone)
    make release-3.0          # release 3.0 from commit e2af36d, its sign-off, lock and GDS (release-4.0 likewise)
    make LAYOUT=compact drop-phases   # the drop at each bump column phase (WRITE_FEED=1 writes the feed file)
    make LAYOUT=compact derivative    # the 4.0 targets on the final layout (after make signoff-compact)
    make analysis-4.0-compare         # power, cells and gating of both layouts (after make signoff)


## Release 3.0

![routed layout of release 3.1](doc/layout.png)

The picture is the layout of release 3.1, the palette copy that `make
picture-routed` writes, drawn in the clean run r56. Release 3.0's, which
differs in five cells, was committed at commit 2e8d6ef.

Release 3.0 is the base that release 2.1 prepared (its change merged into the
RTL, findings K1 and K2 fixed, ID version 0x30 in tie cells), laid out again
to draw less power and fewer cells at both grades. Its function at every port
is the base's: the testbench and the model are locked as the base left them.
Its abstract equals that of 2.1, so it drops into the same chip, and its
timing views are new (`handoff/3.0`). **Release 3.0 is not signed off:** three
of its power and area goals are missed, so sign-off ends OPEN rather than
PASS, and release 2.1 (commit 96f0155) is the last release that is signed
off.

**Status.** The clean run r44 (`make signoff RECORD=1` from a clean clone of
commit 2e8d6ef, beside the locked limits) gave **SIGNOFF OPEN** in both
configurations: 30 checks passed at 941 ps and 27 at 800 ps, and the only
open check is the goals, whose power, logic-power and area targets of 3.0 are
missed and on the pending list. The scan shift, four-state reset, targets,
spare and version-cell steps passed. `make recovery` failed on six of the
missed targets (11 of its 16 lines), and sign-off power and cell area are
judged by the goals alone.

The release run r45 (`make signoff RELEASE=1` from a clean clone of commit
bef858e, which holds r44's record) rebuilt the same GDS byte for byte. It
ended in **SIGNOFF FAIL** under the release bars in both configurations (31
and 28 checks passed, the record among them), failing only on the same three
goals, which the release bars do not accept as open. The figures
below come from run r44.

### What changed and why

| Change | Reason and gain |
|---|---|
| 28 clock gates in the RTL, each closed only where its registers would load their own value: the west, east and channel sums, each lane's scaled value and output, the six event counters, the ingest's table counts and the sorter's prefix sum | Run r38 found these groups free-running and held in most cycles. Together they saved about 0.6 mW of logic power at 941 ps (run r42). Proofs cover the lane and sum gates and bench checks the others (specification, section 16.1). |
| Gates on each lane's products, rounded and rotated values tried and taken out | Sign-off runs its workload on the netlist from a random start, where an idle lane multiplies stale samples. These gates stayed open in 99.4% of the cycles, and the layout drew 0.5 mW and about 900 cells more (run r42, R5 against R2, which also differ in the remap setting). |
| Setup repair before routing changes the cells of failing paths alone | The flow's repair rebuilt thousands of cones across the block and added about 3,300 cells (run r42, R10 against R12). |
| Grid vias with fewer cuts (two a rail on the M2 to M5 stacks, split on M3, and 2 x 2 at the M5 to M6 crossings) | Stock AUX.2 markers of the default draw from 122,690 (run r36) to 44,688 (run r44), with the drop at 800 ps at 0.871% and 0.832%. |
| Table 0's clock tapped one level higher in the tree | Its lead over the register mean at SS rose from 14.5 ps (run r42, R12) to 43.2 ps (run r44). Tapping every SRAM or both tables higher broke the port hold budgets of the timing views (run r42). |
| Global-route reserve 0.05 | 0.12 and 0.10 left one routing edge over (run r42, R1 and the first tries of R2 and R3). |

### Targets and results

Each figure comes from run r44, at 941 ps and 800 ps where they differ; the
base's from its trial layout (run r36).

| Figure | Base | Target | 3.0 | Met |
|---|---|---|---|---|
| Logic power on the workload (sign-off power less the SRAMs) | 18.49, 21.77 mW | 17.6, 20.7 mW | 18.04, 21.25 mW | no |
| Sign-off power on the workload | 52.48, 58.79 mW | 51.6, 57.7 mW | 52.02, 58.27 mW | no |
| Standard-cell area without taps | 7,390.2 um2 | 7,300 um2 | 7,382.9 um2 | no |
| Placed standard cells | 46,334 | 45,500 | 45,801 | no |
| Hold buffers | 3,444 | 2,600 | 3,122 | no |
| Hold slack at FF, routed | +7.4 ps | +6 ps | +10.2 ps | yes |
| Register clock skew at SS | 27.9 ps | 22 ps | 26.2 ps | no |
| Least SRAM clock lead, SS and FF | 18.0, 6.5 ps | not less | 10.4, 6.2 ps | no |
| SLVT share | 10.0% | 8.6% | 20.5% | no |
| Stock AUX.2 markers, default draw | 122,690 | 60,000 | 44,688 | yes |
| Static drop at 800 ps, VDD and VSS, bump phase 25 um | 0.744%, 0.763% | 1.0% | 0.871%, 0.832% (1.154%, 1.202% at the worst phase, 45 um, run r51) | yes at 25 um |

The mission's targets hold at both grades: setup and hold at SS and FF, the
port budgets, the drop within 2%, SLVT within 25%, signal routing on M2 to M7,
the latency and sort goals, no overflow, no judged DRC marker, and LVS. The
specification (section 16.5) says what limits each missed target.

### Release 2.1 against release 3.0

Each 3.0 figure comes from run r44 and run r43 (`make analysis-3.0` on the
build of run r44), and each 2.1 figure from run r30 and run r38. Powers are
at 941 ps and 800 ps, in mW.

**Logic power by group**, mW at 941 ps and 800 ps (run r43, and run r38 for
2.1). Logic power is the sign-off power less the SRAMs' clock pins, the rest
of their Liberty power and their stated power.

| Group | 2.1 | 3.0 |
|---|---|---|
| Clock network (tree and gated wires) | 3.174, 3.737 | 2.800, 3.301 |
| Clock pins of registers | 3.946, 4.645 | 3.325, 3.925 |
| Clock gates | 0.119, 0.140 | 0.142, 0.168 |
| Registers apart from clock pins | 3.000, 3.591 | 3.174, 3.734 |
| Combinational logic | 6.604, 8.002 | 6.824, 8.030 |
| Repair and port buffers | 1.303, 1.567 | 1.174, 1.409 |
| Hold buffers | 0.348, 0.413 | 0.370, 0.438 |
| Spare cells | 0.093, 0.110 | 0.093, 0.110 |
| Leakage, LVT and SLVT | 0.098, 0.098 | 0.136, 0.135 |
| **Logic power** | **18.686, 22.304** | **18.039, 21.249** |
| SRAMs, Liberty and stated (estimate) | 33.986, 37.019 | 33.985, 37.018 |
| **Sign-off power** | **52.672, 59.323** | **52.024, 58.267** |

**Cells and area by class** (run r43, and run r38 for 2.1).

| Class | 2.1 cells | 3.0 cells | 2.1 um2 | 3.0 um2 |
|---|---|---|---|---|
| Logic | 29,722 | 29,143 | 3,078.7 | 3,041.6 |
| Registers | 10,039 | 10,040 | 3,660.0 | 3,660.3 |
| Clock gates | 125 | 140 | 35.2 | 40.2 |
| Clock tree | 943 | 889 | 151.3 | 147.4 |
| Setup buffers | 1,292 | 1,272 | 125.2 | 139.7 |
| Slew buffers | 22 | 16 | 2.3 | 1.4 |
| Port buffers | 695 | 689 | 50.9 | 55.4 |
| Hold buffers | 4,319 | 3,122 | 321.8 | 237.2 |
| Spares | 490 | 490 | 59.7 | 59.7 |
| **Standard cells without taps** | **47,647** | **45,801** | **7,485.1** | **7,382.9** |

**Other figures** (3.0 from run r44, 2.1 from run r30).

| Figure | 2.1 | 3.0 |
|---|---|---|
| Hold buffers: scan, SRAM inputs, ports, functional (2.1 counted in run r36) | 456, 141, 630, 3,092 | 449, 190, 723, 1,760 |
| Register clock skew at SS | 29.3 ps | 26.2 ps |
| Least SRAM clock lead, SS and FF (`sram_lead.tcl`, 2.1 measured in run r43) | 25.0, 7.8 ps | 10.4, 6.2 ps |
| SLVT share | 8.6% | 20.5% |
| Setup WNS at 941 ps, SS and FF | +154.7, +272.4 ps | +149.2, +270.0 ps |
| Setup WNS at 800 ps, SS and FF | +13.7, +131.4 ps | +8.2, +129.0 ps |
| Hold WNS, SS and FF | +28.5, +8.9 ps | +28.6, +10.2 ps |
| Drop at 941 ps, VDD and VSS | 0.671%, 0.693% | 0.765%, 0.735% |
| Drop at 800 ps, VDD and VSS, at the bump phase of 25 um | 0.760%, 0.775% | 0.871%, 0.832% |

**Stock DRC markers of the default draw, by rule** (runs r30 and r44; the
two draws' windows are close but not equal).

| Rule | 2.1 | 3.0 |
|---|---|---|
| V2.M3.AUX.2 | 25,761 | 0 |
| V4.M5.AUX.2 | 26,399 | 18,102 |
| V5.M6.AUX.2 | 53,821 | 9,625 |
| V6.M7.AUX.2 | 5,084 | 5,062 |
| V7.M8.AUX.2 | 11,803 | 11,899 |
| Other rules | 8,274 | 8,561 |
| Sum | 131,142 | 53,249 |

### Closed

- 28 exact clock gates on the groups that hold in most cycles, covered by
  proofs (`make survivors-formal`) and bench checks. One mutated enable per
  proof and one under the bench checks made each fail (`make
  gates-formal-bad`, `make gate-checks-bad`).
- The SRAM clocks are not gated (finding P2), the routed hold at FF keeps
  +10.2 ps, and the drop stays under 1% at 800 ps.
- Stock AUX.2 markers under 60,000 in all five draws (run r46), with no
  judged marker.
- The abstract of 3.0 equals that of 2.1, and the port budgets read from the
  new timing views hold at both periods.
- `make release-2.1` rebuilt 2.1 from commit 96f0155 in run r47: **SIGNOFF PASS** in both
  configurations, the lock checked for the clone, and the GDS byte for byte
  that of run r30 (5e348cff...).

### Open

- Eight targets of 3.0 are missed (table above): logic and sign-off power,
  cell area, placed cells, hold buffers, register skew, SRAM lead and SLVT
  share. The three sign-off goals among them (power, logic power, cell area)
  are on the pending list, so sign-off is OPEN and the release bars cannot be
  met. `make recovery` fails on the other six.
- Findings P1 to P4 of the review of the 3.0 plan have their checks in place
  (design review, section 7), and the checks of all four fail in run r44:
  logic power, SRAM lead, hold buffers and cell area.
- Table 1's clock leads the register mean by 10.4 ps at SS and 6.2 ps at FF,
  under the base's 18.0 and 6.5 ps. Hold into every SRAM input passes at FF
  (+10.2 ps at the worst end of the block), and a higher tap breaks the port
  hold budgets.
- The equivalence tool did not decide the placed netlist against the base's
  RTL (`make equiv-base`, run r42). The gates are covered instead by proofs of
  their enables and by checks bound into the bench, which cover the bench's
  stimuli only for the counters, ingest counts and prefix sum.
- Setup at 800 ps keeps +8.2 ps at SS, against +42.1 ps in the base, since
  the repair now changes failing paths alone.
- Each lane's datapath toggles in idle lanes on stale samples, which is most
  of the logic power and no exact enable can stop.
- The kit's DRC deck runs on a sample of 57 of 285 windows in each draw; five
  draws ran on 3.0, and the union of their windows is unknown.
- The SRAM macros have a typical timing view only, and their power is the
  stated figure and a placeholder Liberty, so every figure that rests on them
  is an estimate.
- Survivors: the `start_send` control mutant stays counted, with its proof.
  The mutant of the scaled gate is killed only by the lane-gate proof.
- No test pattern beyond the scan shift was run, and there is no ATPG.
- The model does not check SCENE_STATUS[24:16] and SORT_CYCLES after a core
  reset.
- `make release-1.1` was last run in run r17, `make release-1.0` in run r33
  and `make release-2.0` in run r34.

### Rebuilding

From a clean checkout, with `build/` empty or a link to an empty folder:

    make signoff-base         # release 3.0 and its complete sign-off (pending list applies); RECORD=1, RELEASE=1
    make recovery             # the 3.0 targets on the final layout (after make signoff)
    make analysis-3.0         # power, cells and gating of 3.0 (after make signoff)
    make release-2.1          # release 2.1 rebuilt from commit 96f0155 by its own make, lock and GDS checked
    make release-2.0          # release 2.0 rebuilt from commit 24432f4 by its own make, lock and GDS checked
    make release-1.1          # release 1.1 rebuilt from commit 1a4836e and signed off by its own make
    make release-1.0          # release 1.0 rebuilt from commit c5f663c and signed off by its own make

The flow is deterministic at a fixed thread count: a rebuild gives the same
DEF and GDS byte for byte.

## Release 2.1


![routed layout of release 2.1, with the spare cells that ECO 2 used and the nets it changed in magenta](doc/layout_eco2.png)

The picture is the layout of 2.1, drawn by `make eco-picture` in run r28
and again, byte for byte, in runs r30 and r32. The spare cells that ECO 2
used and the nets that it changed are drawn in magenta over the dimmed
layout. The spare
cell groups are shown in `doc/layout_spares.png`.

Release 2.1 (commit 96f0155) was the release before 3.0. `make release-2.1`
and `make release-2.0` rebuild and sign off those releases from their
commits.

### What changed and why

Release 2.1 is the 2.0 layout with the same cells in the same places,
rewired in metal only, to fix findings H1 to H3 of a review of the 2.0 RTL
(design review, section 5). H1 and H2 are faults that a user can reach. The
model did the same as the RTL in both, so the testbench could not see them.

- **H1.** A core reset in mid-table turned the rest of that table into a new
  scene, sorted and rendered without the records before the reset. A core
  reset now leaves the slice discarding up to the next `scat_last`, as a
  strobe does. A record taken at the reset's first edge, while `scat_ready`
  is still 1, is counted with the table that it belongs to.
- **H2.** A core reset of the head slice alone cleared CTRL.HEAD, so the
  whole chain lost its beats until software wrote CTRL again, and a restart
  on the wrong phase put every downstream slice off phase. CTRL.HEAD is now
  kept through a core reset unless the configuration side is also in reset,
  and the head's `rx_valid` must be 0 between sample cycles.
- **H3.** ID reads version 0x21 (release 2.1), where 1.0 to 2.0 all read
  0x01.
- **H4, H5.** The documents follow the RTL on SORT_CYCLES, the counts
  memory and a strobe while the sorter runs, and on SCENE_STATUS[11:8]
  before the cadence starts, which the model now checks.
- **G7.** The patched model's crossing window follows the `cfg_clk` period,
  so the testbench and the 800 ps sign-off run `cfg_clk` at the chip's
  10 ns.

The make of release 2.1 (commit 96f0155) kept the 2.0 RTL, testbench, model
and scripts unchanged. The RTL change and the test changes are patches in
`eco/`, which it applied to a copy in `build/eco2/src`. Its ECO stage
(`flow/13_eco2.tcl` of that commit) works on the final 2.0 database: it checks that the registers it rewires are exactly those whose
logic the RTL change moved (five), builds their new next state from spare
gates found by query, and routes only the changed nets again (specification,
section 14). Every cell keeps its master, place and orientation. The new
chip rules, the power-up overlap of both resets and the head's `rx_valid`,
are in the integration notes (section 1.2). Main no longer applies the
patches, which stay in `eco/` as a record.

### Status

Release 2.1 is signed off at both grades. The clean run r30 (`make signoff`
from a clean checkout of commit 4065fad, beside the locked limits, with
`--record`) built the 2.0 layout, the patched copy and the ECO, and ended in
**SIGNOFF PASS** in both configurations: `signoff/echo_slice_eco2.toml` at
941 ps (31 checks passed, among them the lock, frozen base layers, pins, pin
order and outline against the 2.0 layout, the goals of no cell added,
removed, resized or moved and at most 200 nets rerouted, equivalence with
the synthesis of the patched RTL, the rebuilt views and 10 of 10 planted
faults) and `signoff/echo_slice_eco2_1250.toml` at 800 ps (28 checks passed,
with the bench and workload at `cfg_clk` 10 ns). The scan shift, the
four-state reset with its check of `ctrl_head` and `draining` after
power-up, the targets at both periods and the spare check, which named the
13 used spares and found the other 477 unchanged, passed. The first clean run
r29 had failed only on the number of bench runs (13, where sign-off takes
12).

The release run r32 (`make signoff RELEASE=1` from a clean checkout of
commit 96f0155, which holds r30's record, beside the locked limits) rebuilt
the same ECO layout byte for byte and ended in **SIGNOFF PASS** under the
release bars in both configurations (32 and 29 checks passed, every recorded
figure within its bound in each), and its scan shift, reset, targets and
spare steps passed. **The design, flow and record of release 2.1 are those of
commit 96f0155.** The commits after it change only documents and run
records. Release 2.0 was signed off again from the 2.1 tree by `make
signoff-2.0` (run r26), with the GDS of run r22. CI (`make ci`, 27 steps)
passed on 96f0155 in a clean clone in 19 minutes.

`make release-2.1` rebuilt 2.1 from commit 96f0155 in run r35 (working
tree at 272c5d1): **SIGNOFF PASS** in both configurations, the lock checked
for the clone, and the ECO GDS byte for byte that of run r30 (5e348cff...).
`make release-2.0` rebuilt 2.0 from commit 24432f4 in run r34: **SIGNOFF
PASS** in both configurations, the lock checked, and the GDS byte for byte
that of run r22 (a56d38b5...).

### Targets and results

Each figure comes from the clean run r30 (commit 4065fad): the 941 ps column
from `signoff/echo_slice_eco2.toml`, the 800 ps column from
`signoff/echo_slice_eco2_1250.toml`, on the same layout. A bound marked
"sign-off bar" is the sign-off command's own bar.

| Target | Bound | 941 ps | 800 ps |
|---|---|---|---|
| Setup at SS | slack at least 0 | +154.7 ps | +13.7 ps |
| Setup at FF | slack at least 0 | +272.4 ps | +131.4 ps |
| Hold at SS and FF | slack at least 0 | +28.5 ps, +8.9 ps | +28.5 ps, +8.9 ps |
| Changed registers, worst setup at SS and hold at FF | slack at least 0 | +170.5 ps, +25.4 ps | +29.5 ps, +25.4 ps |
| Table sorted and allocated | within 2,048 cycles of its last record | 1,803 | 1,803 |
| Sample latency at minimum delay | at most 32 cycles | 26 | 26 |
| Cascade latency | at most 4 cycles | 4 | 4 |
| Cells | about 50,000 planned, at most 100,000 | 38,990 in the synthesis of the patched RTL (sign-off's size check), 47,647 placed, as 2.0 | same layout |
| Cells added, removed, resized, moved | 0 each (goal of 2.1) | 0, 0, 0, 0 | same layout |
| Nets rerouted | at most 200 (goal of 2.1) | 32 | same layout |
| Outline, base layers, pins, pin order | frozen against 2.0 | equal | same layout |
| Signal routing | M2 to M7, no violation | 295,946 um on M2 to M7, 0 router violations | same layout |
| Static IR drop | at most 2% per rail, block's share 1% | 0.671% VDD (4.70 mV), 0.693% VSS (4.85 mV) | 0.760% VDD (5.32 mV), 0.775% VSS (5.42 mV) |
| Power on the workload | | 52.7 mW (34.0 mW macros, estimate) | 59.3 mW (37.0 mW macros, estimate), `cfg_clk` at 10 ns |
| Clock insertion, skew, slew | slew at most 60 ps | 217.1 ps mean at SS, skew 29.3 ps, slew 21.6 ps | same tree |
| Port registers from the mean clock | sign-off bar: 5% of the period | 14.0 ps (bound 47.1) | 14.0 ps (bound 40.0) |
| DRC | no class beyond a stock block's | 0 markers in the default draw and in each of seeds 1 to 4 (run r31) | 0 markers in the default draw |
| LVS | clean | pass | pass |
| Coverage | 90% of lines and branches (sign-off bar) | 99.8%, 99.6% | 99.8%, 99.6% |
| Mutants | 85% of all, 70% in control (sign-off bar) | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Planted faults | each caught | 10 of 10 | not listed |
| Bench at 800 ps | `cfg_clk` at the chip's 10 ns | | every run passes |
| Scan shift, four-state reset | pass | 16 chains and 10,039 flip-flops shifted, control outputs known, `ctrl_head` and `draining` 0 after power-up | same netlist |

### Release 2.0 against release 2.1

The table below compares 2.0 (run r22) with 2.1 (run r30). At 800 ps the
2.0 workload ran `cfg_clk` at 8.5 ns and that of 2.1 at 10 ns.

| Figure | 2.0 (run r22) | 2.1 (run r30) |
|---|---|---|
| Setup WNS at 941 ps, SS and FF | +154.7 ps, +272.1 ps | +154.7 ps, +272.4 ps |
| Setup WNS at 800 ps, SS and FF | +13.7 ps, +131.1 ps | +13.7 ps, +131.4 ps |
| Hold WNS, SS and FF | +28.5 ps, +8.9 ps | +28.5 ps, +8.9 ps |
| Cells placed | 47,647 | 47,647, none added, removed, resized or moved |
| Spares used | none | 13 of 490 (4 NAND2, 4 NOR2, 3 INV, 1 AOI22, 1 OAI22) |
| Nets rerouted | | 32 (19 changed and 13 new) |
| Signal wire | 295,522 um | 295,946 um (+424 um) |
| Power at 941 ps | 52.7 mW (macros 34.0 mW) | 52.7 mW (macros 34.0 mW) |
| Power at 800 ps | 58.9 mW, `cfg_clk` at 8.5 ns | 59.3 mW, `cfg_clk` at 10 ns |
| Drop at 941 ps, VDD and VSS | 0.671%, 0.694% | 0.671%, 0.693% |
| Drop at 800 ps, VDD and VSS | 0.759%, 0.772% | 0.760%, 0.775% |
| DRC stock markers, default draw | 131,465 | 131,142 |
| ID | 0xEC51_01_08 | 0xEC51_21_08 |
| Abstract (LEF) | | byte for byte that of 2.0 |

### The change in figures

The ECO stage (run r28, rebuilt byte for byte by runs r29 and r30) took
these spares, each fix from the free group nearest to the cells that it
joins:

| Fix | Group | Spares | Rewired end point |
|---|---|---|---|
| H1 | r4_c5 | 2 NOR2, 2 NAND2, AOI22, OAI22, INV | D of `u_scatter_ingest.draining` |
| H1 | r4_c5 (tie-high net) | none | the `~core_rst` inputs of the D gates of `in_valid` and `in_last` |
| H2 | r3_c2 | NAND2, 2 NOR2, INV | D of `u_csr_port.ctrl_head` |
| H3 | r4_c6 | INV, NAND2 | D of `u_csr_port.csr_rdata[13]` |

The change rerouted 19 nets and added 13, and added 424.3 um of wire: 31.6 um
on M2, 64.4 on M3, 57.4 on M4, 38.7 on M5, 164.0 on M6 and 68.3 on M7, with
vias V1 to V6 (`make eco-figures` of commit 96f0155). Most of it carries the outputs of the
two reset synchronizers to groups r4_c5 and r3_c2, up to 114 um away. The slack of the changed
registers in sign-off (`make eco-slack` of commit 96f0155, run r30, and
again in run r35):

| Register | Setup at SS, 941 ps | Setup at SS, 800 ps | Hold at FF |
|---|---|---|---|
| `u_scatter_ingest.draining` | +281.5 ps | +140.5 ps | +51.1 ps |
| `u_scatter_ingest.in_valid` | +170.5 ps | +29.5 ps | +27.1 ps |
| `u_scatter_ingest.in_last` | +186.0 ps | +45.0 ps | +25.4 ps |
| `u_csr_port.ctrl_head` | +201.0 ps | +60.0 ps | +63.3 ps |
| `u_csr_port.csr_rdata[13]` | +768.2 ps | +627.2 ps | +41.7 ps |

## The base of release 3.0

The base is the RTL that release 3.0 laid out again. Its trial layout (run
r36) was made with the flow of 2.0, and the sections below give it as it was
before 3.0.

### What the base holds

| Part | Change against release 2.1 |
|---|---|
| RTL | The change of 2.1 written as the base holds it: in a core reset of the slice alone CTRL.HEAD is kept and the rest of an open table is discarded (findings H1, H2). A third register drives the core reset, and `scat_ready` is cleared from the synchronizer ahead of it, so no record is taken in any cycle of a core reset (K1). `in_valid` and `in_last` are reset again. ID reads 0xEC51_30_08 from eight kept tie cells (specification, section 15). |
| Testbench and model | The test patch of 2.1, the version read from `rtl/id_version.svh`, the reset's new latency, the K1 cases, the K2 sweep, both orders of a configuration reset that overlaps a core reset, reads at the edge of the crossing margin, and runs whose `rx_valid` keeps the head's rule (document "echo_slice testbench", section 6). 12 runs in sign-off, 15 slice and 3 chain runs in `make bench`. |
| Faults | 11 planted faults: the 8 of 2.0, and one each undoing H1, H2 and K1. |
| Documents | Interface sections 4.2, 4.3, 7.1, 7.4, 7.5, 8.1, 8.2 and the table of section 9, integration notes section 1.1, design review section 6, specification section 15, testbench section 6. |
| Flow | The flow and settings of 2.0, with the version cells marked `dont_touch` at the floorplan. |

The K cases of the review were run on the RTL of 2.1 (run r37, `make
cases-on-2.1` in CI). Both K1 cases fail there and pass on the base. The K2
sweep passes on both under the base's rule, since K2 is a fault of the
documents, and fails on both under the rule that the 2.1 documents stated.
CI (`.ci/run`, which runs `make ci`, 23 steps) passed on commit 8e9ae93 in a
clean clone with an empty HOME, in 13 minutes. Its first run, on commit
8c66be3, had failed on the held-request proof alone, whose script did not
yet read the version cells that the register port now instantiates.

### Trial layout

The trial was laid out with the 2.0 flow and settings, not tuned, and
signed off by `make signoff` from a clean clone of commit 2bb3233 (run
r36) and again, with the pending list, in the working tree at commit
cfb9ef3 (run r39). Each figure below comes from run r36; the 2.1 column
from run r30.

| Figure | 2.1 (run r30) | Base, trial (run r36) |
|---|---|---|
| Setup WNS at 941 ps, SS and FF | +154.7 ps, +272.4 ps | +183.1 ps, +289.0 ps |
| Setup WNS at 800 ps, SS and FF | +13.7 ps, +131.4 ps | +42.1 ps, +148.0 ps |
| Hold WNS, SS and FF | +28.5 ps, +8.9 ps | +26.2 ps, +7.4 ps |
| Cells synthesized, placed | 39,007, 47,647 | 39,083, 46,334 |
| Hold buffers | 4,319, 251 of them after routing | 3,444, none after routing |
| SLVT share | 8.6% | 10.0% (4,633 cells) |
| Power on the workload, 941 ps and 800 ps | 52.7 mW, 59.3 mW | 52.5 mW, 58.8 mW |
| Drop at 941 ps, VDD and VSS | 0.671%, 0.693% | 0.669%, 0.685% |
| Drop at 800 ps, VDD and VSS | 0.760%, 0.775% | 0.744%, 0.763% |
| Coverage, mutants | 99.8%, 99.6%; 30 of 30, 19 of 20 | 99.5%, 99.4%; 30 of 30, 19 of 20 |
| Planted faults | 10 of 10 | 11 of 11 |
| Sign-off, 941 ps | PASS (31 passed) | FAIL on rebuilt and record only (30 passed), run r36 |
| Sign-off, 800 ps | PASS (28 passed) | FAIL on record only (28 passed), run r36 |
| Scan shift, four-state reset, targets, spares | pass | pass |
| Version cells | not applicable (a constant of the read multiplexer) | pass |

Run r36 failed on two checks that compare with committed files, as a
trial must: the rebuilt Liberty views (the trial's views are not committed,
and its abstract equals that of 2.1), and the recorded setup slack and wire
length, which are those of release 2.0 and which the trial beats. Their items
are on the pending list (`signoff/pending`), and run r39 repeated the
sign-off with it: **SIGNOFF OPEN** in both configurations (30 and 28
checks passed, nothing failed outside the pending list), with every script
step passing. The trial is not signed off.

### Where the power and the cells go

Run r38 (`make analysis`) splits the sign-off's own per-instance power on
the workload, at both periods, for 2.1 (run r30, and r35 byte for byte) and
the trial (run r36). The table below gives the main groups at 941 ps and at
800 ps, in mW. The groups add up to the sign-off's totals.

| Group | 2.1 | Base, trial |
|---|---|---|
| SRAMs, stated part and Liberty | 33.99, 37.02 | 33.99, 37.02 |
| Combinational logic | 6.60, 8.00 | 6.58, 7.74 |
| Clock pins of registers and gates | 4.07, 4.79 | 4.15, 4.89 |
| Clock network | 3.17, 3.74 | 2.89, 3.40 |
| Registers apart from clock pins | 3.00, 3.59 | 3.07, 3.61 |
| Repair and port buffers | 1.30, 1.57 | 1.25, 1.49 |
| Hold buffers | 0.35, 0.41 | 0.36, 0.42 |
| Spare cells and leakage | 0.19, 0.21 | 0.19, 0.21 |
| Total | 52.67, 59.32 | 52.48, 58.79 |

By unit, in the trial, the lanes draw 10.6 mW at 941 ps and the channel
network 3.5 mW;
every other unit of the RTL draws under 0.6 mW. 7,817 of the trial's 10,040 registers
are behind 112 clock gates. Registers are half the cell area (3,661 um2 of
7,390 um2 in the trial). The largest opportunity by far, an estimate that
rests on the kit's placeholder SRAM Liberty, is to gate each SRAM's clock
with its chip enable: about 11.7 mW at 941 ps and 13.8 mW at 800 ps. Each
of the other four (gating free register groups in the cycles that they
hold, fewer hold buffers, smaller clock leaf buffers, SLVT cells with more
than 50 ps of slack swapped to LVT) is under 1 mW. The grid vias draw almost
all of the stock DRC markers (AUX.2 rules), as in 2.0 and 2.1.

### Closed in the base

- Release 2.1's change merged into the base's RTL, testbench and model, with
  every run of 2.1 kept and the two faults of 2.1 among the base's.
- K1 fixed in the RTL: `scat_ready` is 0 in every cycle of a core reset of
  any length, and the reset's latency is stated (interface, section 7.1).
  K2 fixed in the documents and the model (interface, section 8.1).
- ID version in eight tie cells, kept through synthesis and layout, checked
  by `make version-cells`, which fails a layout without one of them.
- The three runs that 2.1 left out: resets that overlap in part, in each
  order (interface, section 7.5), single-slice runs under the head's rule,
  and reads at the edge of the crossing margin.
- `make release-2.0` and `make release-2.1` rebuilt and signed off both
  releases from their commits, with the GDS of runs r22 and r30 (runs r34
  and r35).

## Release 2.0

Release 2.0 (commit 24432f4) is the base that 2.1 changes. It merged ECO 1
into the RTL, added the 1.25 GHz grade, repaired hold before routing, added
490 spare cells in 35 groups and a stronger grid below M9, and kept the pins
and outline of 1.1 (specification, section 13). It was signed off by the
clean run r22 (commit f6aaf30) and the release run r23 (commit 24432f4),
again from the 2.1 tree by run r26 (commit 65fe415, the same GDS), and by
`make release-2.0` in run r34 (the same GDS). Its views
are in `handoff/2.0`. The figures below are those of run r22.

### Targets and results of 2.0

Each figure comes from the clean run r22 (commit f6aaf30): the 941 ps column
from the main configuration, the 800 ps column from the second, on the same
layout. A bound marked "sign-off bar" is the sign-off command's own bar, not
one of the specification's.

| Target | Bound | 941 ps | 800 ps |
|---|---|---|---|
| Setup at SS | slack at least 0 | +154.7 ps (registers +194.5, SRAM pins +184.1) | +13.7 ps (registers +53.5, SRAM pins +43.1) |
| Setup at FF | slack at least 0 | +272.1 ps | +131.1 ps |
| Hold at SS and FF | slack at least 0 | +28.5 ps, +8.9 ps | +28.5 ps, +8.9 ps |
| Table sorted and allocated | within 2,048 cycles of its last record | 1,803 | 1,803 |
| Sample latency at minimum delay | at most 32 cycles | 26 | 26 |
| Cascade latency | at most 4 cycles | 4 | 4 |
| Cells | about 50,000 planned, at most 100,000 | 39,780 synthesized, 47,647 placed | same layout |
| Outline | frozen, die area at most 26,852 um2 | 185.544 x 144.720 um, 26,851.9 um2, with pins, pin order and outline equal to 1.1 | same layout |
| Start utilization | 48% within 1 point | 47.6% | same layout |
| Final utilization | | 50.5% | same layout |
| SLVT share | at most 25% | 8.6% (4,121 of 47,647 cells) | same layout |
| Signal routing | M2 to M7, no global route overflow | 295,522 um on M2 to M7 and none outside, overflow 0 | same layout |
| Static IR drop | at most 2% per rail, block's share 1% | 0.671% VDD (4.70 mV), 0.694% VSS (4.86 mV) | 0.759% VDD (5.31 mV), 0.772% VSS (5.40 mV) |
| Power on the workload | | 52.7 mW (34.0 mW macros, estimate) | 58.9 mW (37.0 mW macros, estimate) |
| Clock insertion, skew, slew | slew at most 60 ps | 217.1 ps mean at SS, skew 29.3 ps, slew 21.6 ps | same tree |
| Port registers from the mean clock | sign-off bar: 5% of the period | 14.0 ps (bound 47.1) | 14.0 ps (bound 40.0) |
| DRC | no class beyond a stock block's | 0 markers in the default draw and in each of four further draws (seeds 1 to 4, run r24) | 0 markers in the default draw |
| LVS | clean | pass | pass |
| Coverage | 90% of lines and branches (sign-off bar) | 99.8%, 99.6% | pass |
| Mutants | 85% of all, 70% in control (sign-off bar) | 30 of 30, 19 of 20 | pass |
| Planted faults | each caught | 8 of 8 | not listed |
| Hold buffers | counted by class against 1.1 | 4,319 (scan 456, SRAM 141, ports 630, functional 3,092), 251 of them (6%) after routing | same layout |
| Spare cells | about 1% of cells, every cell within 30 um of a group | 490 in 35 groups, reach 26.9 um | same layout |
| Scan shift, four-state reset | pass | 16 chains and 10,039 flip-flops shifted, every control output known | same netlist |


### Release 1.1 against release 2.0

| Figure | 1.1 (run r14) | 2.0 (run r22) |
|---|---|---|
| Setup WNS at 941 ps, SS and FF | +46.0 ps, +269.1 ps | +154.7 ps, +272.1 ps |
| Setup WNS at 800 ps, SS and FF | -103 ps at SS on the routed 1.1 layout (specification, section 13.2), not signed off | +13.7 ps, +131.1 ps |
| Hold WNS, SS and FF (both periods) | +24.5 ps, +9.6 ps | +28.5 ps, +8.9 ps |
| Cells synthesized, placed | 41,017, 47,115 | 39,780, 47,647 |
| Hold buffers | 3,549 (scan 367, SRAM 268, ports 476, functional 2,438), with 903 of 1.0's 3,508 added after routing | 4,319 (scan 456, SRAM 141, ports 630, functional 3,092), with 251 added after routing |
| SLVT share | 6.8% | 8.6% |
| Power at 941 ps | 51.9 mW | 52.7 mW (macros 34.0 mW) |
| Power at 800 ps | not signed off | 58.9 mW (macros 37.0 mW) |
| Drop at 941 ps, VDD and VSS | 0.940%, 0.908% | 0.671%, 0.694% |
| Drop at 800 ps, VDD and VSS | not signed off | 0.759%, 0.772% |
| Clock insertion at SS, skew | 213.4 ps, 23.6 ps | 217.1 ps, 29.3 ps |
| Spare cells | none | 490 in 35 groups |
| Outline, pins, pin order | | equal to 1.1 |

The hold buffers grew by 770, mostly functional and at the ports, since the
layout is sized for 800 ps and hold is repaired to 12 ps before routing. Those
added after routing fell from 903 to 251. The setup slack at 941 ps grew from
+46.0 to +154.7 ps, and the worst end is now a port path, not a register path.


## Release 1.1

Release 1.1 (commit 1a4836e) is release 1.0 with ECO 1, which fixed
findings F1 to F4 of the design review (section 3) in the routed 1.0 layout.
It was signed off by the clean run r14 (commit 40e29ab) and the release run
r16 (commit b770084): setup +46.0 ps at SS, hold +9.6 ps at FF, drop 0.940%
and 0.908%, 51.9 mW, 47,115 cells. Its views are in `handoff/1.1`. `make
release-1.1` rebuilds it. Run r17 ran it from commit 248caf1 and ended in
SIGNOFF PASS with a GDS byte for byte that of r14, and it was not run again
on the later commits. `make signoff` builds its layout alone, which the
frozen check compares pins and outline with.

## Release 1.0

Release 1.0 (commit c5f663c) was signed off by the release run r11
from commit 60c085c, and again by `make release-1.0` in run r33, with the
figures of run r09: setup +46.3 ps at SS, hold +9.6 ps at FF, drop 0.979%
and 0.947%, 56.2 mW, 46,637 cells. Its views are in `handoff/1.0`.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sine table's check, the model's own test, the testbench at 941 ps
and at 800 ps, the same at 941 ps in the simulator's build, the random-start runs, the
proof behind the surviving control mutant, the port budgets of the committed
timing views at both periods (and their planted bad case), the sign-off
command's function checks (lock, design, bench, coverage and mutants), the
flow through detailed placement with the spare cells and their check (and its
planted bad case), the floorplan and scan check (and its planted bad case),
the equivalence proof of the placed netlist against the RTL and the early
sign-off on the placed DEF. It also runs the ID version cells' check on the
placed layout (and its planted bad case), the bench at 800 ps with `cfg_clk`
at 9.2 ns, the K cases on the RTL of release 2.1 (`make cases-on-2.1`) and
the K2 sweep under the rule of 2.1 on the base, which must fail, and the
planted bad cases of the clock-gate proofs and of the bench's gate checks.
The port budgets are read from the views of 3.1. For the compact derivative
it runs the flow through detailed placement from the same netlist, the
floorplan check against the compact's own settings and, as a planted bad
case, against the base's, the early sign-off of the compact placed DEF and
the port budgets of the views of 4.1 at both periods. It ends with a count of
passed and failed steps (31 steps; CI passed in a clean clone on commit
4317746 in 15 minutes beside the clean run r56, and on commit 7855d96 in 14
minutes).
`make help` lists the main targets.

Tools needed on the path: the sign-off command `signoff`, which is the
project's sign-off (only its SIGNOFF PASS signs the block off), Verilator,
OpenROAD, KLayout, Yosys with sby, Python 3, and the team's synthesis, layout,
simulation and equivalence tools, which are reached only through `tools/` (see
`tools/README.rst` for their versions and the step each one runs). The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with wrappers for the SRAMs, clock gates and synchronizers |
| `model/` | reference model and the generated sine table |
| `tb/` | self-checking testbench, two-slice chain bench, behavioural macro models for own simulations |
| `constraints/` | SDC for the modes `func` and `shift`, with the period of `clk` from `CLK_PERIOD_PS` |
| `flow/` | layout flow, one Tcl script per stage, driven by `flow/flow.mk`, the RTL ECO of releases 3.1 and 4.1 (`10_rtl_eco.tcl`, `eco_scan_table.tcl`, `eco_netlist.tcl`), the pin table of 1.1, `flow/releases.mk`, which rebuilds earlier releases, and `flow/analysis.mk`, the power and area analysis |
| `handoff/` | committed hand-off views (LEF and Liberty at SS, TT and FF) of 1.0, 1.1, 2.0, 2.1, 3.0, 4.0, 3.1 and 4.1 |
| `eco/` | ECO 2 (release 2.1), kept as a record: the RTL patch, the model and testbench patch, and the two planted faults of 2.1, which commit 96f0155 applies and the base holds in its own files |
| `scripts/` | sine-table generator, floorplan, spare-cell, version-cell and targets checks, scan shift and reset simulations, port budgets, pin table, hold-buffer count, speed-grade design file, and `scripts/analysis/`, the power and area analysis and the checks of the 3.0 targets |
| `signoff/` | sign-off configurations of release 3.1 at 941 ps (`echo_slice.toml`) and 800 ps (`echo_slice_1250.toml`) and of the compact derivative (`echo_slice_compact.toml`, `echo_slice_compact_1250.toml`), their common, layout and feed-point files, locked limits, the pending list, report excerpt, both frozen outlines; those of 2.1 are in commit 96f0155 |
| `doc/` | specification, interface, integration notes, design review, layout pictures |
| `runs/` | run table, the recorded sign-off figures, and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
| `tests/` | test inputs that the project writes itself: planted faults, the held-request and clock-gate proofs, the bench's gate checks, scan and reset benches |
