# echo_slice

`echo_slice` is the echo synthesizer slice of a radar target simulator: one
flat ASAP7 block at 1.0625 GHz (941 ps) with six SRAM macros. It delays the
radar's captured chirp in an SRAM delay line, renders up to eight point
scatterers (lanes) with their own delay, Doppler phase and gain, adds them into
eight antenna channels, and adds the result to the channel sums of the
upstream slice. A new scene arrives on a record stream once per chirp, is
sorted by range, and its strongest records take the lanes at the next chirp
strobe. The chip chains eight slices.

![routed layout](doc/layout.png)

## Status

The block is taken from RTL to GDS by the committed flow, and the whole
sign-off run r05 (`signoff run signoff/echo_slice.toml -j 4`, on the layout
that `make gds views` builds at commit 1537d04) ended in **SIGNOFF PASS**: 29
checks passed and 5 were not applicable. The project's own scripts (scan
shift, four-state reset, targets) pass on the same layout. One aim of the
project's own plan is still missed and stays listed in `signoff/pending`: the
static drop meets the specification's 2% per rail but not the 1% that the grid
is designed for (see below).

The RTL is frozen at LANES = 8 (40,322 synthesized cells, 11,137 um2 with the
macros) with a die of 185.544 x 144.720 um, recorded in `signoff/outline.txt`.
No value of LANES from 4 to 8 comes near the planned 50,000 cells; 8 is the
nearest (run r01).

Closed: the specification, interface and design review (with the four later
findings D1 to D4); the reference model; the full RTL; the testbench with
coverage and mutants under the sign-off command; constraints for both modes;
synthesis, floorplan, grid, scan, placement, clock trees, routing, GDS and
views; the project's own scan shift, four-state reset and targets scripts.

Open:

- The static drop meets the specification's 2% per rail, but not the 1% that
  the grid is designed for, so that the chip's own drop fits beside it
  (1.87% on VDD, 1.51% on VSS; `signoff/pending`).
- The sign-off figures that rest on the SRAMs are estimates: their timing
  views are typical only and their power is the stated per-macro figure.
- The DRC deck of the kit runs on a sample of the die's windows (57 of 285);
  two draws passed.
- One control mutant survives the bench (a held request that reloads every
  `cfg_clk` cycle), and one cycle at which the model and the interface differ
  on the sorter's idle state is not exercised; both are listed in
  `tb/README.rst`.

## Targets and results

Each figure comes from the run named beside it; the sign-off figures of r04
and r05 are equal, on the layout of commit 1537d04. The runs are described in
`runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 941 ps, slack at least 0 | WNS +102.7 ps, TNS 0 | r04 |
| Hold at SS and FF | slack at least 0 | +20.3 ps (SS), +6.5 ps (FF) | r04 |
| Cells | about 50,000 planned, at most 100,000 | 40,322 synthesized, 51,710 placed | r01, r03 |
| Starting utilization | 48% | 47.5% | r05, targets |
| Outline | rectangle about 1.3 : 1, fixed at freeze | 185.544 x 144.720 um (1.28 : 1) | r05, targets |
| Final utilization | | 51.7% | r04 |
| SLVT share | at most 25% of cells | 11.1% | r05, targets |
| Signal layers | M2 to M7, M8 and M9 for power | M2 to M7 | r04 |
| Global route overflow | none on any layer | 0 | r03 |
| Static IR drop | at most 2% per rail (grid aim 1%) | 1.87% VDD, 1.51% VSS | r04 |
| Sample latency at minimum delay | at most 32 cycles | 26 | workload run |
| Cascade latency | at most 4 cycles | 4 | workload run |
| Table sorted and allocated | within 2,048 cycles | 1,803 | workload run |
| DRC, LVS | no class beyond a stock block's; LVS clean | 0 markers (57 of 285 windows), LVS pass | r04 |
| Coverage | 90% of lines and branches | 99.8%, 99.6% | r04 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | r04 |
| Power on the workload | | 57.4 mW (34.0 mW macros, estimate) | r04 |
| Clock insertion, skew, slew | slew at most 60 ps | 232 ps at SS, 27.6 ps, 28.9 ps | r04 |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's own test, the testbench in both simulators' builds, the
sign-off command's function checks (design, bench, coverage and mutants), the
flow through detailed placement, the floorplan and scan check (and its planted
bad case), the equivalence proof of the placed netlist against the RTL and the
early sign-off on the placed DEF, and ends with a count of passed and failed
steps. `make signoff` builds the block from a clean checkout to GDS and runs
the complete sign-off and the project's own scripts. `make help` lists the
main targets.

Tools needed on the path: the sign-off command `signoff`, which is the
project's sign-off (only its SIGNOFF PASS signs the block off), Verilator,
OpenROAD, KLayout, Python 3, and the team's synthesis, layout, simulation and
equivalence tools, which are reached only through `tools/` (see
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
| `scripts/` | sine-table generator, floorplan check, scan shift and reset simulations, targets check |
| `signoff/` | sign-off configuration, locked limits, pending items, report excerpt, frozen outline |
| `doc/` | specification, interface, integration notes, design review, layout pictures |
| `runs/` | run table and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
| `tests/` | test inputs that the project writes itself |
