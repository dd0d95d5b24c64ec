# Ravenna-BPU

Ravenna-BPU is the branch target and indirect-target prediction unit of a
server core, with its 32-entry fetch target queue. It predicts one 32-byte
fetch block per cycle ahead of the instruction cache from a 16-entry L0 target
buffer, a 2,048-entry 4-way BTB, four tagged indirect tables at history
lengths 8, 20, 48 and 128 branches and a 32-entry linked return stack, trains
the tables from the execution unit's commit records, and passes the 289-bit
refill bus through with a fixed two-cycle latency. An AHB-Lite subordinate on
the fabric clock holds the enables, the table flush, debug table reads and
eight event counters. The block `bpu` is hardened flat in ASAP7 at 900 MHz with
16 fakeram_256x64 and 5 fakeregfile_32x46 macros.

![Routed block](runs/layout.png)

The routed block of run r3 (final database, 288 x 147 um die): macros grey,
cells coloured by unit (queue blue, return stack teal, P3 prediction yellow,
P0 next-block logic red, L0 buffer pink, path history green, indirect tables
magenta, BTB orange, commit purple, refill pipeline dark blue, AHB subordinate
white). The picture is drawn by `scripts/layout_picture.py`.

## Targets and results

The RTL was frozen at commit 8d24b75, and one change has been made since, with
its reason (7f27dd4, the return stack's read, from run a0's worst setup
path). The figures come from run r3 (records in [runs/runs.rst](runs/runs.rst)
and [runs/routed-run-and-b0-by-held-route.rst](runs/routed-run-and-b0-by-held-route.rst)).
Run r3 took run r2's databases up to the clock tree, built from a clean
checkout of 55d61c4 and unchanged in content at the later commits, then ran
global and detailed route at c3a587f and `make signoff` at 615a2c3. Run r1, an
uninterrupted `make signoff` from a clean checkout of a32abcc, is the earlier
whole run. The testbench figures are from sign-off's checks in run r3 and CI on
615a2c3. Every slack that passes through an SRAM rests on the kit's
typical-only SRAM views and is an estimate, and so do power and IR drop.

| target | specification | measured (run r3) | status |
|---|---|---|---|
| setup at SS, func | met at 900 MHz | +2.4 ps after placement (ideal clocks), +1.3 ps after the tree, -5.8 ps after global route, -22.9 ps after detailed route; sign-off -22.9 ps on 19 of 21,308 endpoints (122 ps in all) | open |
| hold at SS, TT and FF, func and shift | met | sign-off: met at every corner in both modes, worst +3.5 ps | met |
| setup in shift | met at 100 MHz | met | met |
| SLVT share of cells | at most 35% | 6.3% of 59,502 cells in the final database | met |
| global-route overflow in the macro channels | none | 0; channels between the macro columns 44 to 52% used | met |
| detailed route, every macro and boundary pin reached | clean | the router left 12 violations after five passes; sign-off finds 6 routing items, one short (also the one LVS short) and one DRC marker beside it | open |
| static IR drop | at most 3% per rail | 1.43% on VDD, 1.11% on VSS (an estimate, macro power is the plan's figure) | met |
| clock-pin slew, skew at the port registers | at most 60 ps slew | sign-off's clocks check passes (run r1: 97.6 ps slew behind the return-stack gates) | met |
| slew at every pin | at most 0.32 ns | 13 pins over at SS, 23 at TT, 36 at FF (worst 0.357 ns) | open |
| lost prediction cycles in the sustained workload | 0 | 0 | met |
| throughput of the workload | one block per cycle less allowed bubbles | 416 blocks per 1,000 cycles, with fetch stalls and a full queue | measured |
| placed cells | about 50,000 | 54,266 after placement (52,545 synthesized), 59,502 after global route | near plan |
| utilization | 48% at the floorplan | 48.8% after placement, 50.5% final, of a 283.824 x 142.560 um core | met |
| coverage of lines and branches | 90% | 100% of lines, 99.7% of branches | met |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control; the survivor is listed below | met |
| B0 change | at most 200 cells added, 800 moved, signed off | 38 cells added, none moved; the ECO's route stopped at its end (DRT-0300), so B0 is not signed off | open |

The block is **not signed off**. In run r3 the sign-off tool passed lock,
design, size, structure, bench, coverage, crossings, equiv, placement, gatesim,
mutants, grid, macros, parasitics, corners, power, rtl, exceptions,
constrained, sdc and goals, and ended SIGNOFF FAIL. It found open, on their
pending rows, slack (setup -22.9 ps at SS), electrical (slew), routing and lvs
(one short between two return-stack clock nets), and it failed drc (one V4
spacing marker beside that short), which now has a pending row. ir and clocks
passed their measures and failed only because their pending rows still stood,
and record failed on run r1's recorded figures; the rows are gone and the
record renewed since. The project's own checks passed: scan shift through all
16 chains, the chain reference, the four-state simulation and the cell
targets, and the views were all built. B0's ECO added its 38 cells and its
route came to 8 violations, but the router stopped as it wrote its result
(DRT-0300, a preferred access point not found, most likely for pins of the
nets that the route held), so no B0 database was written and B0 is not signed
off. `signoff/pending` lists every
miss with its figure.

Known weaknesses:

- The surviving mutant, the reset value of the path history's pending write,
  changes nothing that the ports show by reading of the RTL (the start-up
  flush overwrites it before any prediction); no proof finished.
- A record retrains its provider from the entry as its own prediction saw it,
  so records that trail prediction overwrite each other's confidence updates
  on a busy site. This follows the specification but costs accuracy.
- B0's end-to-end check of an indirect site now judges a rare target only
  behind a confidence-3 provider in the longest table, which B0's select takes
  whatever the alternate counter holds. It leaves out 6.4 rare targets a seed
  on average (10 at most) that it judged before; the model comparison still
  covers them.
- Skew and insertion delay at the port registers are judged by the sign-off
  tool's clock check, so the project has no script of its own for them. The
  block is one flat level, so no timing across levels is needed.

## Using the repository

The project needs the installed tools: the `signoff` command (the project's
sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and
KLayout, with ORFS's ASAP7 platform under `$FLOW_HOME`. The build folder
`build/` is created by the first make command.

| command | what it does |
|---|---|
| `make ci` | the CI run: sign-off's lock, design, bench, coverage and mutants checks, the flow through global placement, sign-off's early checks, the floorplan and scan target check and the four-state simulation |
| `make function` | sign-off's lock, design and bench checks |
| `make gpl`, `make place` | synthesis, floorplan, power grid, global placement with scan stitching, then legal placement with setup repair |
| `make early` | sign-off's early checks on the placed database |
| `make floorplan-check` | the floorplan and scan targets on the placed database |
| `make scan-chains`, `make scan-shift DB=...` | chain reference and the scan shift simulation of a netlist |
| `make fourstate` | four-state Icarus simulation after reset |
| `make cts grt route final gds` | clock tree, global route, detailed route, fill and GDS |
| `make views` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) under `build/bpu/views` |
| `make signoff` | the whole flow to GDS, the views, the project's own checks and every sign-off check, and the same for B0 |
| `make b0-bench`, `make b0-synth` | the B0 change applied to a copy of the sources: its bench, and its synthesis beside A0 |
| `make b0-eco`, `make b0-signoff` | the B0 ECO script on the final A0 database, then B0's scan checks and sign-off (`signoff/bpu_b0.toml`) |
| `make route_eco` | repair on the routed database, then a detailed route of the touched nets and of the nets at the route's markers beside the held wires of all others; not yet part of `make signoff`, and its route has not run to the end on a routed block |

The test command is `bash .ci/run`. It took 20 minutes on 15 cores on commit
615a2c3, most of it in global placement and the mutant runs.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its algorithms, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports and registers, cycle by cycle
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [runs/runs.rst](runs/runs.rst): the runs and their records
