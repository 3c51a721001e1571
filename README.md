# echo_slice

## Release 1.0

`echo_slice` is the echo synthesizer slice of a radar target simulator: one
flat ASAP7 block at 1.0625 GHz (941 ps) with six SRAM macros. It delays the
radar's captured chirp in an SRAM delay line, renders up to eight point
scatterers (lanes) with their own delay, Doppler phase and gain, adds them into
eight antenna channels, and adds the result to the channel sums of the
upstream slice. A new scene arrives on a record stream once per chirp, is
sorted by range, and its strongest records take the lanes at the next chirp
strobe. The chip chains eight slices.

![routed layout](doc/layout.png)

### Status

Release 1.0 is signed off. The release run r11 (`make signoff RELEASE=1` from
a clean checkout of commit 60c085c, beside the locked limits) rebuilt the
block from the RTL to the GDS and its views and ended in **SIGNOFF PASS**
under the release bars: 31 checks passed, 3 were not applicable (frozen,
antenna, levels), nothing was open, the planted faults were caught, the
rebuilt views equal the committed ones, and the figures equal those recorded
by the clean run r09. The project's own scan shift, four-state reset and
targets scripts passed in both runs. The commits after 60c085c change only
documents, run records and the port-budget script, which leave the layout,
the views and every sign-off figure as they were. The outline is the one
frozen with the RTL (LANES = 8): 185.544 x 144.720 um.

### Targets and results

Each figure below comes from the whole sign-off run of the released layout
(r09, `make signoff` from a clean checkout of commit 5e56cee; the release run
r11 repeated it on the same layout) unless the row names another run. A bound
marked "sign-off bar" is the sign-off command's own bar, not one of the
specification's.

| Target | Bound | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 941 ps, slack at least 0 | WNS +46.3 ps, TNS 0 | r09 |
| Hold at SS and FF | slack at least 0 | +20.6 ps (SS), +9.6 ps (FF) | r09 |
| Cells | about 50,000 planned, at most 100,000 | 40,316 synthesized, 46,637 placed | r09 |
| Outline | rectangle about 1.3 : 1, fixed at freeze, die area at most 26,852 um2 | 185.544 x 144.720 um (1.28 : 1), 26,851.9 um2 | r09 |
| Starting utilization | 48% | 47.5% | r09, targets |
| Final utilization | | 49.8% | r09 |
| SLVT share | at most 25% of cells | 6.8% | r09, targets |
| Signal layers | M2 to M7, M8 and M9 for power | M2 to M7 | r09 |
| Global route overflow | none on any layer | 0 | flow of r09 |
| Static IR drop | at most 2% per rail, grid designed for 1% | 0.979% VDD (6.85 mV), 0.947% VSS (6.63 mV) | r09 |
| Sample latency at minimum delay | at most 32 cycles | 26 | r09 bench |
| Cascade latency | at most 4 cycles | 4 | r09 bench |
| Table sorted and allocated | within 2,048 cycles | 1,803 | r09 bench |
| DRC | no class beyond a stock block's | 0 markers in each of 8 draws of 57 of 285 windows | r09, r10 |
| LVS | clean | pass | r09 |
| Coverage | 90% of lines and branches (sign-off bar) | 99.8%, 99.6% | r09 |
| Mutants | 85% of all, 70% in control (sign-off bar) | 30 of 30, 19 of 20 | r09 |
| Power on the workload | | 56.2 mW (34.0 mW macros, estimate) | r09 |
| Clock insertion, skew, slew | slew at most 60 ps | 211.9 ps mean at SS, skew 23.6 ps, slew 23.3 ps | r09 |
| Hold buffers | | 3,508 (8,581 in r04) | r09 layout |

### Closed

- The specification, interface and design review (R1 to R9, D1 to D4), each
  high-severity finding with a planted fault that its covering test catches
  (`tests/faults`, sign-off's faults check).
- The reference model, the full RTL (frozen at LANES = 8), the testbench with
  coverage and mutants under the sign-off command, random-start runs, and a
  proof behind the one surviving control mutant.
- Constraints for both modes; synthesis, floorplan, grid, scan, placement,
  clock trees, routing, an ECO stage on extracted wires, fill, GDS and
  hand-off views by make.
- The static drop within the grid's 1% aim on both rails (run r06).
- Clock trees by design, and hold repair at its cause: 3,508 hold buffers
  against 8,581 (runs r07, r08).
- The hand-off views (LEF, Liberty at SS, TT and FF) committed in `handoff/`
  and compared with each rebuild by sign-off.

### Open

- The SRAM macros have a typical timing view only, and their power is the
  stated per-macro figure, so every figure that rests on them (SRAM paths,
  macro power, drop) is an estimate.
- The kit's DRC deck runs on a sample of the die's windows (57 of 285 in each
  draw); 8 draws were run on the released layout (run r10), not the full die.
- One control mutant survives the bench (a held request that reloads every
  `cfg_clk` cycle). A proof shows that no output can differ at the interface's
  clock ratio (`make survivors-formal`); the mutant stays counted.
- The four-state reset simulation passes with the fault of finding R6; only
  the core_reset run catches it (`doc/design_review.rst`).
- The ECO stage added 903 hold buffers after routing, where the tree stage's
  estimates read a few hundred hold ends 4 to 5 ps better than extraction
  (run r08).
- The drop rests on the M8 straps lying astride the chip's bump rows; a chip
  that places the block elsewhere must move them (specification, section 6).

### Rebuilding

From a clean checkout, with `build/` empty or a link to an empty folder:

    make signoff              # flow to GDS, views, whole sign-off (recorded), own scripts
    make signoff RELEASE=1    # the same with the release bars, compared with the record

The flow is deterministic at a fixed thread count: a rebuild gives the same
DEF and GDS byte for byte.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's own test, the testbench in both simulators' builds, the
random-start runs, the proof behind the surviving control mutant, the port
budgets of the committed timing views (and their planted bad cases), the
sign-off command's function checks (design, bench, coverage and mutants), the
flow through detailed placement, the floorplan and scan check (and its planted
bad case), the equivalence proof of the placed netlist against the RTL and the
early sign-off on the placed DEF, and ends with a count of passed and failed
steps. `make help` lists the main targets.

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
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | layout flow, one Tcl script per stage, driven by `flow/flow.mk` |
| `handoff/` | committed hand-off views: LEF and Liberty at SS, TT and FF, written by `make views` |
| `scripts/` | sine-table generator, floorplan check, scan shift and reset simulations, targets and port-budget checks, hold-buffer count |
| `signoff/` | sign-off configuration, locked limits, report excerpt, frozen outline |
| `doc/` | specification, interface, integration notes, design review, layout pictures |
| `runs/` | run table, the recorded sign-off figures, and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
| `tests/` | test inputs that the project writes itself: planted faults, the held-request proof, scan and reset benches |
