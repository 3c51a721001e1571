# echo_slice

## Release 1.1

`echo_slice` is the echo synthesizer slice of a radar target simulator: one
flat ASAP7 block at 1.0625 GHz (941 ps) with six SRAM macros. It delays the
radar's captured chirp in an SRAM delay line, renders up to eight point
scatterers (lanes) with their own delay, Doppler phase and gain, adds them into
eight antenna channels, and adds the result to the channel sums of the
upstream slice. A new scene arrives on a record stream once per chirp, is
sorted by range, and its strongest records take the lanes at the next chirp
strobe. The chip chains eight slices.

![routed layout after ECO 1](doc/layout_eco1.png)

### What changed and why

Release 1.1 is release 1.0 with ECO 1. A reading of the released RTL against
the requirements and the interface found four faults that no run of the 1.0
testbench met, and one gap in the interface (design review, section 3):

| Finding | Fault in 1.0 | Fix in 1.1 |
|---|---|---|
| F1, high | A full table that ends just after a small table's set waits was held back by the small table's select pass and found 2,052 cycles after its last record, over the throughput target of 2,048. | The select pass ends at the last record; an epoch bit in each counts word replaces the clearing pass. |
| F2, medium-high | A request held through a configuration reset ran its command a second time. | The port takes a request only after seeing `csr_req` low since it last left idle. |
| F3, medium | A slice reset alone in a running chain could lock its cadence to the wrong phase, and its taps vanished from the output. | A slice that is not the head starts its cadence only after a cycle without an upstream beat. |
| F4, medium | TABLE_CMD.EMPTY in the cycle in which a sort finished put the sorted set off by a chirp. | The sorted set waits from its usual cycle; the empty one counts as replaced. |
| F5, low | The window in which core registers are answered in reset was not defined at the ports. | Defined by STATUS.CORE_IN_RESET in the interface; no design change. |

Each case was first written into the testbench from the interface and seen
to fail on the 1.0 RTL (run r12, worst T_sort 2,052). The fixes went in as an
ECO on the released routed database, so that the 1.0 RTL and scripts stay as
they were: the RTL and test changes are patches in `eco/`, which make applies
to a copy; the changed end points come from the two RTL versions; their cones
are copied from the patched RTL's netlist into the layout, the old cones are
swept, and only the new cells are placed and only the changed nets rerouted
(specification, section 12; runs r13 and r14). Outline, pins, supply straps
and clock trees are those of 1.0, and the views of 1.1 are in `handoff/1.1`.

### Status

Release 1.1 is signed off. The clean run r14 (`make signoff` from a clean
checkout of commit 40e29ab, beside the locked limits) rebuilt the 1.0 layout,
applied ECO 1 and ended in **SIGNOFF PASS** on the ECO's configuration
(`signoff/echo_slice_eco1.toml`, which includes the locked limits): 31 checks
passed, frozen, equivalence with the patched RTL's netlist, the ECO's own
goals and both planted faults among them, and the scan shift, four-state
reset and targets scripts passed. The release run r16 (`make signoff
RELEASE=1` from a clean checkout of commit b770084, beside the locked limits)
repeated it under the release bars and ended in **SIGNOFF PASS** with 32
checks passed, nothing open, both faults caught, the rebuilt views equal to
`handoff/1.1` and every figure equal to r14's; its DEF and GDS are byte for
byte those of r14. The commits after b770084 change only documents and run
records. The outline, pins and clock trees are those of release 1.0.

### Targets and results

Each figure below comes from the whole sign-off run r14 of the ECO layout
(commit 40e29ab) unless the row names another run. A bound marked "sign-off
bar" is the sign-off command's own bar, not one of the specification's.

| Target | Bound | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 941 ps, slack at least 0 | WNS +46.0 ps, TNS 0 | r14 |
| Hold at SS and FF | slack at least 0 | +24.5 ps (SS), +9.6 ps (FF) | r14 |
| Table sorted and allocated | within 2,048 cycles of its last record, worst case over every table the bench times | 1,803 (2,052 on 1.0, run r12) | r14 bench |
| Sample latency at minimum delay | at most 32 cycles | 26 | r14 bench |
| Cascade latency | at most 4 cycles | 4 | r14 bench |
| ECO: cells added | at most 1,600 (the copied cones, 1,233 cells, and a quarter for repair) | 1,352 | r14 |
| ECO: cells removed | at most 1,100 (the old cones) | 874 | r14 |
| ECO: cells moved | none | 0 (70 resized in place) | r14 |
| ECO: nets rerouted | at most 4,800 (about three for each added cell) | 3,795 | r14 |
| ECO: frozen against 1.0 | placement, pins, pin order, outline, clock tree | pass; 874 removed cells and 5 added or removed registers listed | r14 |
| Cells | about 50,000 planned, at most 100,000 | 41,017 synthesized, 47,115 placed | r14 |
| Outline | fixed at freeze, die area at most 26,852 um2 | 185.544 x 144.720 um, 26,851.9 um2 | r14 |
| Final utilization | | 49.9% | r14 |
| Global route overflow | none on any layer | 0 | flow of r14 |
| Static IR drop | at most 2% per rail, grid designed for 1% | 0.940% VDD (6.58 mV), 0.908% VSS (6.36 mV) | r14 |
| DRC | no class beyond a stock block's | 0 markers in the default draw and in each of seven further draws (seeds 1 to 7) | r14, r15 |
| LVS | clean | pass | r14 |
| Coverage | 90% of lines and branches (sign-off bar) | 99.8%, 99.6% | r14 |
| Mutants | 85% of all, 70% in control (sign-off bar) | 30 of 30, 19 of 20 | r14 |
| Power on the workload | | 51.9 mW (34.0 mW macros, estimate) over a longer workload than 1.0's | r14 |
| Clock insertion, skew, slew | slew at most 60 ps | 213.4 ps mean at SS, skew 23.6 ps, slew 23.7 ps | r14 |
| Hold buffers | | 3,549 (3,508 in 1.0) | r14 layout |

### Closed

- Findings F1 to F4 fixed in the RTL as ECO 1 on the released layout, F5
  settled in the interface; each with a testbench case that fails on 1.0
  (run r12) and passes on 1.1, and F1 and F2 with a planted fault that
  sign-off catches (`eco/faults`).
- The ECO flow by make from committed files: patched copy, changed end points
  from the RTL, cone copy, layout stage with a held placement and a check that
  fails on a moved start cell (`make eco-check-bad`, run r13), finish, GDS,
  views and picture.
- The hand-off views of 1.1 in `handoff/1.1`, compared with each rebuild.
- Release 1.0 stays as it was: `make signoff-1.0` rebuilds and signs off the
  1.0 layout and gives the figures recorded for it (runs r09, r11; tag v1.0).

### Open

- The kit's DRC deck runs on a sample of the die's windows (57 of 285 in each
  draw). Eight draws were run on the ECO layout (run r15), not the full die.
  The sign-off reports name no window, so the union of the draws is unknown.
- The SRAM macros have a typical timing view only, and their power is the
  stated per-macro figure, so every figure that rests on them (SRAM paths,
  macro power, drop) is an estimate.
- One control mutant survives the bench (`start_send` stuck at 1, a held
  request that reloads every `cfg_clk` cycle). A proof shows that no output
  can differ at the interface's clock ratio (`make survivors-formal`, on the
  1.0 port); the mutant stays counted.
- The four-state reset simulation passes with the fault of finding R6; only
  the core_reset run catches it.
- The ECO copies the changed cones whole from the patched netlist rather than
  patching the old gates, so 504 record gates of the waiting set were
  replaced where one select net changed.
- The probe that confirms TABLE_CMD.EMPTY meeting a sort's last cycle is
  compiled only in the project's own bench builds; sign-off's runs sweep the
  write without counting the hits.
- The new registers of ECO 1 sit in the scan chains of their neighbours; no
  test pattern beyond the scan shift was run.
- The drop rests on the M8 straps lying astride the chip's bump rows
  (specification, section 6).

### Rebuilding

From a clean checkout, with `build/` empty or a link to an empty folder:

    make signoff              # 1.0 flow to GDS, ECO 1, views, whole sign-off of 1.1 (recorded), own scripts
    make signoff RELEASE=1    # the same with the release bars, compared with the record
    make signoff-1.0          # the released 1.0 layout alone, with its recorded figures
    make eco-tests-on-1.0     # the ECO 1 cases on the 1.0 RTL, which must fail

The flow and the ECO are deterministic at a fixed thread count: a rebuild
gives the same DEF and GDS byte for byte.

## Release 1.0

Release 1.0 (tag v1.0) was signed off by the release run r11 from commit
60c085c, with the figures of run r09: setup +46.3 ps at SS, hold +9.6 ps at
FF, drop 0.979% and 0.947%, 56.2 mW, 46,637 cells. Its records are in
`runs/`, its views in `handoff/`.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's own test, the testbench in both simulators' builds, the
random-start runs, the proof behind the surviving control mutant, the port
budgets of the committed timing views (and their planted bad cases), the
sign-off command's function checks (design, bench, coverage and mutants), the
lock, design and bench checks of the ECO 1 configuration on the patched copy
(`make eco-function`), the flow through detailed placement, the floorplan and scan check (and its planted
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
| `flow/` | layout flow, one Tcl script per stage, driven by `flow/flow.mk`; ECO 1 stages driven by `flow/eco.mk` |
| `eco/` | ECO 1: the RTL patch, the testbench patch and the faults that undo the fixes of F1 and F2 |
| `handoff/` | committed hand-off views of 1.0 (LEF and Liberty at SS, TT and FF, `make handoff`), and of 1.1 in `handoff/1.1` (`make eco-handoff`) |
| `scripts/` | sine-table generator, floorplan check, scan shift and reset simulations, targets and port-budget checks, hold-buffer count |
| `signoff/` | sign-off configurations of 1.0 and of ECO 1 with its frozen table, locked limits, report excerpt, frozen outline |
| `doc/` | specification, interface, integration notes, design review, layout pictures |
| `runs/` | run table, the recorded sign-off figures, and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
| `tests/` | test inputs that the project writes itself: planted faults, the held-request proof, scan and reset benches |
