# echo_slice

## Release 2.1

`echo_slice` is the echo synthesizer slice of a radar target simulator: one
flat ASAP7 block with six SRAM macros, specified at 1.0625 GHz (941 ps) and
released at a 1.25 GHz grade (800 ps) as well. It delays the radar's captured
chirp in an SRAM delay line, renders up to eight point scatterers (lanes) with
their own delay, Doppler phase and gain, adds them into eight antenna
channels, and adds the result to the channel sums of the upstream slice. A new
scene arrives on a record stream once per chirp, is sorted by range, and its
strongest records take the lanes at the next chirp strobe. The chip chains
eight slices.

![routed layout of release 2.1, with the spare cells that ECO 2 used and the nets it changed in magenta](doc/layout_eco2.png)

The picture is the layout of 2.1, drawn by `make eco-picture` in run r28
and again, byte for byte, in runs r30 and r32. The spare cells that ECO 2
used and the nets that it changed are drawn in magenta over the dimmed
layout. The spare
cell groups are shown in `doc/layout_spares.png`.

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

The 2.0 RTL, testbench, model and scripts are unchanged, so make still
rebuilds the 2.0 layout and `make signoff-2.0` signs it off. The RTL change
and the test changes are patches in `eco/`, applied to a copy in
`build/eco2/src`. The ECO stage (`flow/13_eco2.tcl`) works on the final 2.0
database: it checks that the registers it rewires are exactly those whose
logic the RTL change moved (five), builds their new next state from spare
gates found by query, and routes only the changed nets again (specification,
section 14). Every cell keeps its master, place and orientation. The new
chip rules, the power-up overlap of both resets and the head's `rx_valid`,
are in the integration notes (section 1.1).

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
records. Release 2.0 was signed off again from this tree by `make
signoff-2.0` (run r26), with the GDS of run r22. CI (`make ci`, 27 steps)
passed on 96f0155 in a clean clone in 19 minutes.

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
vias V1 to V6 (`make eco-figures`). Most of it carries the outputs of the
two reset synchronizers to groups r4_c5 and r3_c2, up to 114 um away. The slack of the changed
registers in sign-off (`make eco-slack`, run r30):

| Register | Setup at SS, 941 ps | Setup at SS, 800 ps | Hold at FF |
|---|---|---|---|
| `u_scatter_ingest.draining` | +281.5 ps | +140.5 ps | +51.1 ps |
| `u_scatter_ingest.in_valid` | +170.5 ps | +29.5 ps | +27.1 ps |
| `u_scatter_ingest.in_last` | +186.0 ps | +45.0 ps | +25.4 ps |
| `u_csr_port.ctrl_head` | +201.0 ps | +60.0 ps | +63.3 ps |
| `u_csr_port.csr_rdata[13]` | +768.2 ps | +627.2 ps | +41.7 ps |

### Closed

- Findings H1 to H3 fixed in metal only on the 2.0 layout, with no cell
  added, removed, resized or moved and the LEF byte for byte that of 2.0.
  H4 and H5 closed in the documents and the model.
- The new cases fail on the 2.0 RTL and pass on 2.1 (run r27, `make
  eco-tests-on-2.0` in CI), and the faults that undo H1 and H2 are caught by
  their cases, with the eight of 2.0 (10 of 10 in sign-off).
- Finding G7: the bench runs at 800 ps with `cfg_clk` at 10 ns, and `make
  eco-bench-1250-cfg-9.2` passes on 2.1, where `make bench-1250-cfg-9.2`
  still shows the miss on 2.0.
- Release 2.0 signed off again from this tree (run r26), with the GDS of run
  r22.
- The four-state reset checks that the power-up with both resets clears
  `ctrl_head` and `draining`, and fails a netlist without the configuration
  reset state.

### Open

- The sign-off command takes at most 12 runs of the main bench, so the
  2.1 configurations list the two new slice runs in place of the second
  random run (`+test=random +seed=2`). `make eco-bench`, `make eco-sim` and
  CI still run it on 2.1. The first clean run of 2.1 (r29) failed on 13 runs.
- The fixes of H1 and H2 tell a core reset alone from the power-up by the
  configuration side's reset state. A configuration reset that overlaps a
  core reset only in part has an outcome that depends on timing. The
  interface states only the power-up rule (both resets low together for at
  least five `cfg_clk` cycles), the model fails such a case as a misplaced
  stimulus, and no run tries one.
- The single-slice runs still drive `rx_valid` between sample cycles into a
  running head slice, which the interface rules out from 2.1, and check that
  the running cadence ignores it. Only the chain run head_reset keeps it at 0.
- With the model's crossing margin forced back to 48 cycles, every run still
  passed at 800 ps with `cfg_clk` at 10 ns, so no run places a register
  access at the edge of the margin.
- The ECO stage finds two nets of the 2.0 netlist by name (`_12627_` for H1
  and `_12122_` for H3) and checks each by its driver's master. A 2.0 netlist
  rebuilt with other names stops the stage rather than giving a wrong fix.
- The targets check of 2.1 reads the global route of the 2.0 layout for its
  overflow item. The ECO's incremental route is judged by its own check (no
  router violation, no DRC marker, no antenna violation).
- The kit's DRC deck runs on a sample of 57 of the die's 285 windows in each
  draw. Five draws ran on the 2.1 layout (the default one in runs r30 and
  r32 and seeds 1 to 4 in run r31), each with 0 markers that sign-off judges. The
  reports name no window, so the union of the draws is unknown. The stock
  markers, which sign-off does not judge, are those of 2.0 in kind (about
  131,000 in 13 to 15 rules, the rise over 1.1 all in the grid vias' AUX.2
  rules, run r24).
- The SRAM macros have a typical timing view only, and their power is the
  stated per-macro figure, so every figure that rests on them (SRAM paths,
  macro power, drop) is an estimate.
- One control mutant survives the bench (`start_send` stuck at 1, a held
  request that reloads every `cfg_clk` cycle). A proof shows that no output
  can differ for a `cfg_clk` period of 10 to 13 `clk` periods (`make
  survivors-formal`), and the mutant stays counted.
- The four-state reset simulation passes with the fault of finding R6. The
  bench catches it (six runs on 2.1), and sign-off names the core_reset run
  for it.
- No test pattern beyond the scan shift was run, and there is no ATPG.
- The probe that confirms TABLE_CMD.EMPTY meeting a sort's last cycle is
  compiled only in the project's own bench builds.
- The model does not check SCENE_STATUS[24:16] and SORT_CYCLES after a core
  reset, as in 2.0.
- The drop rests on the M8 straps lying astride the chip's bump rows
  (specification, section 6).
- At 800 ps the least setup margin is at the scatterer stream input: 13.7 ps
  at SS in sign-off and 11.8 ps in the port budgets of the views, as in 2.0.
  The registers behind it that 2.1 changed keep +29.5 ps (`in_valid`).
- The margin of hold before routing (12 ps) sits at the edge of the
  estimate's seen error (about 6 ps), so a new base can bring hold buffers
  after routing again.
- The ID version is a constant of the read multiplexer, and H3 could be made
  in metal only because bit 8 of an ID read had a select to borrow. The next
  base should hold the version byte in tie cells (specification, section
  14.4).
- `make release-1.1` was last run in run r17. `make release-1.0` ran in run
  r33 and signed 1.0 off again, with its views equal to `handoff/1.0`.

### Rebuilding

From a clean checkout, with `build/` empty or a link to an empty folder:

    make signoff              # 2.0 and its ECO to GDS, views, both sign-offs of 2.1 (recorded), own scripts
    make signoff RELEASE=1    # the same with the release bars, compared with the record
    make signoff-2.0          # release 2.0 from the same tree, with the 1.1 layout for its frozen pins
    make release-1.1          # release 1.1 rebuilt from commit 1a4836e and signed off by its own make
    make release-1.0          # release 1.0 rebuilt from commit c5f663c and signed off by its own make

The flow is deterministic at a fixed thread count: a rebuild gives the same
DEF and GDS byte for byte.

## Release 2.0

Release 2.0 (commit 24432f4) is the base that 2.1 changes. It merged ECO 1
into the RTL, added the 1.25 GHz grade, repaired hold before routing, added
490 spare cells in 35 groups and a stronger grid below M9, and kept the pins
and outline of 1.1 (specification, section 13). It was signed off by the
clean run r22 (commit f6aaf30) and the release run r23 (commit 24432f4), and
again from the 2.1 tree by run r26 (commit 65fe415, the same GDS). Its views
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
on the later commits. `make signoff-2.0` builds its layout alone, which
the frozen check of 2.0 compares pins and outline with.

## Release 1.0

Release 1.0 (commit c5f663c) was signed off by the release run r11
from commit 60c085c, and again by `make release-1.0` in run r33, with the
figures of run r09: setup +46.3 ps at SS, hold +9.6 ps at FF, drop 0.979%
and 0.947%, 56.2 mW, 46,637 cells. Its views are in `handoff/1.0`.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sine table's check, the model's own test, the testbench at 941 ps
and at 800 ps, the same in the simulator's build, the random-start runs, the
proof behind the surviving control mutant, the port budgets of the committed
timing views at both periods (and their planted bad case), the sign-off
command's function checks (lock, design, bench, coverage and mutants), the
flow through detailed placement with the spare cells and their check (and its
planted bad case), the floorplan and scan check (and its planted bad case),
the equivalence proof of the placed netlist against the RTL and the early
sign-off on the placed DEF. For release 2.1 it runs the patched model's test,
the patched bench at 941 ps and at 800 ps with `cfg_clk` at 10 ns and 9.2 ns,
the new cases on the 2.0 RTL (which must fail), the list of changed end
points, the function checks of the 2.1 configuration and the port budgets of
the 2.1 views. It ends with a count of passed and failed steps.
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
| `flow/` | layout flow, one Tcl script per stage, driven by `flow/flow.mk`, the pin table of 1.1, `flow/releases.mk`, which rebuilds earlier releases, and `flow/eco.mk` with `flow/13_eco2.tcl`, the ECO of 2.1 |
| `handoff/` | committed hand-off views (LEF and Liberty at SS, TT and FF) of 1.0, 1.1, 2.0 and 2.1 |
| `eco/` | ECO 2 (release 2.1): the RTL patch, the model and testbench patch, and the two planted faults of 2.1 |
| `scripts/` | sine-table generator, floorplan, spare-cell and targets checks, scan shift and reset simulations, port budgets, pin table, hold-buffer count, speed-grade design file |
| `signoff/` | sign-off configurations of 2.1 at 941 ps (`echo_slice_eco2.toml`) and 800 ps (`echo_slice_eco2_1250.toml`), of 2.0 (`echo_slice.toml`, `echo_slice_1250.toml`), their common part and layout files, locked limits, report excerpt, frozen outline |
| `doc/` | specification, interface, integration notes, design review, layout pictures |
| `runs/` | run table, the recorded sign-off figures, and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
| `tests/` | test inputs that the project writes itself: planted faults, the held-request proof, scan and reset benches |
